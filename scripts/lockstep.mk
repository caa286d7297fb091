ifndef SIM_TOOL
include tools/tools.mk
endif

LOCKSTEP = build/lockstep
LOCKSTEP_REFERENCE ?= tests/lockstep/reference
LOCKSTEP_PERIODS ?= 0.832 1.0
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6

# $(call lockstep_run,RTL folder,periods,folder)
lockstep_run = SIMULATE='$(SIMULATE)' LOCKSTEP_JOBS=2 LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE) \
	LOCKSTEP_PERIODS='$(2)' LOCKSTEP_SEEDS='$(LOCKSTEP_SEEDS)' scripts/lockstep/run $(1) $(3)

.PHONY: lockstep test-lockstep check-lockstep-reference test-lockstep-reference

# two runs side by side, one thread each
lockstep test-lockstep: SIM_THREADS = 1

# the new RTL beside release 1.3 on the bench's runs and on generated streams
lockstep:
	@$(call lockstep_run,rtl,$(LOCKSTEP_PERIODS),$(LOCKSTEP)/run)

# a copy of the RTL that holds the stall one cycle longer after each bank
# conflict passes every run of the bench, and must fail here
LOCKSTEP_BAD = $(LOCKSTEP)/extra_stall
test-lockstep:
	@rm -rf $(LOCKSTEP_BAD) && mkdir -p $(LOCKSTEP_BAD) && cp -r rtl $(LOCKSTEP_BAD)/
	@patch -s -p1 --fuzz=0 -d $(LOCKSTEP_BAD) < tests/lockstep/extra_stall.patch \
		|| { echo "test-lockstep: tests/lockstep/extra_stall.patch does not apply to rtl/"; exit 1; }
	@$(call lockstep_run,$(LOCKSTEP_BAD)/rtl,0.832,$(LOCKSTEP_BAD)/run) > $(LOCKSTEP_BAD)/lockstep.out 2>&1; status=$$?; \
	grep ' FAIL, ' $(LOCKSTEP_BAD)/lockstep.out; \
	streams=$$(grep -c '^0.832 ns stream[0-9]*: FAIL, [0-9]* mismatches' $(LOCKSTEP_BAD)/lockstep.out); \
	if [ $$status -ne 0 ] && grep -q '^lockstep: FAIL, [0-9]* of [0-9]* runs differ from release 1.3' $(LOCKSTEP_BAD)/lockstep.out \
		&& grep -q '^0.832 ns conflict: FAIL, [0-9]* mismatches' $(LOCKSTEP_BAD)/lockstep.out && [ $$streams -eq $(words $(LOCKSTEP_SEEDS)) ]; then \
		echo "lockstep with extra_stall.patch: fails as expected"; \
	else \
		tail -3 $(LOCKSTEP_BAD)/lockstep.out; \
		echo "lockstep with extra_stall.patch: did not fail as expected (exit $$status, $(LOCKSTEP_BAD)/lockstep.out)"; exit 1; \
	fi

# the committed release 1.3 RTL equals what its generator writes
# $(call lockstep_reference_check,committed folder)
lockstep_reference_check = rm -rf $(LOCKSTEP)/reference && mkdir -p $(LOCKSTEP); \
	python3 scripts/lockstep/reference_rtl.py --out $(LOCKSTEP)/reference > $(LOCKSTEP)/reference.log 2>&1 \
		|| { cat $(LOCKSTEP)/reference.log; echo "lockstep reference: FAIL, the generator did not run"; exit 1; }; \
	if diff -r $(1) $(LOCKSTEP)/reference > $(LOCKSTEP)/reference.diff; then \
		echo "lockstep reference: PASS, $(1) equals the generator's output"; \
	else \
		head -20 $(LOCKSTEP)/reference.diff; \
		echo "lockstep reference: FAIL, $(1) differs from the generator's output ($(LOCKSTEP)/reference.diff)"; exit 1; \
	fi

check-lockstep-reference:
	@$(call lockstep_reference_check,$(LOCKSTEP_REFERENCE))

# the reference check must fail on a copy with one line changed
test-lockstep-reference:
	@rm -rf $(LOCKSTEP)/drifted && mkdir -p $(LOCKSTEP) && cp -r tests/lockstep/reference $(LOCKSTEP)/drifted
	@sed -i 's/served <= stall ? (served | serve) : .0;/served <= served | serve;/' $(LOCKSTEP)/drifted/r13_bp_xbar.sv
	@( $(call lockstep_reference_check,$(LOCKSTEP)/drifted) ) > $(LOCKSTEP)/drifted.out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^lockstep reference: FAIL, .* differs' $(LOCKSTEP)/drifted.out \
		&& grep -q '^< *served <= served | serve;' $(LOCKSTEP)/drifted.out; then \
		echo "lockstep reference with a changed line: fails as expected"; \
	else \
		cat $(LOCKSTEP)/drifted.out; echo "lockstep reference with a changed line: did not fail as expected"; exit 1; \
	fi
