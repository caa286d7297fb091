# the flow's final setup at SS and hold at FF against sign-off's on the same
# layout, one timer session a rung, four at a time on cores 8 to 14
GAP = $(BUILD)/gap
GAP_DESIGN ?= $(BUILD)
GAP_SIGNOFF ?= $(SIGNOFF_RUN)
GAP_CPUS ?= 8-14
GAP_JOBS ?= 4
GAP_FLOW_REPORT ?= $(GAP_DESIGN)/6_final.rpt
GAP_ENV = GAP_OUT=$(abspath $(GAP)) GAP_DEF=$(abspath $(GAP_DESIGN))/6_final.def \
	GAP_FLOW_SPEF=$(abspath $(GAP_DESIGN))/6_final.spef GAP_FLOW_REPORT=$(abspath $(GAP_FLOW_REPORT)) \
	GAP_SIGNOFF=$(abspath $(GAP_SIGNOFF))
GAP_TIMER = taskset -c $(GAP_CPUS) openroad -threads 1 -exit -no_init -no_splash $(abspath scripts/flow_signoff_gap.tcl)

.PHONY: flow-signoff-gap
flow-signoff-gap:
	@mkdir -p $(GAP)
	@$(GAP_ENV) GAP_STEP=sessions $(GAP_TIMER) > $(GAP)/sessions.log 2>&1 || { cat $(GAP)/sessions.log; exit 1; }
	@grep '^session ' $(GAP)/sessions.log | cut -d' ' -f2- | xargs -P $(GAP_JOBS) -L 1 sh -c \
		'$(GAP_ENV) GAP_STEP=rung GAP_CHECK=$$2 GAP_TERMS=$$3 $(GAP_TIMER) > $(GAP)/$$1.log 2>&1 \
		&& grep "^$$1: " $(GAP)/$$1.log || { tail -3 $(GAP)/$$1.log; exit 1; }' session
	@$(GAP_ENV) GAP_STEP=table $(GAP_TIMER) > $(GAP)/table.txt 2>&1; status=$$?; \
		grep -v -e '^\[' $(GAP)/table.txt; exit $$status
