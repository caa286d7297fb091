SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

THREADS ?= 8
CPU_SET ?= 0-$(shell expr $(THREADS) - 1)
PINNED = taskset -c $(CPU_SET)

SYNTH_EFFORT ?= medium

# $(call synthesize,top,rtl files,sdc,folder)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(PINNED) $(SYNTH_TOOL) tools/synth.tcl > $(4)/1_synth.log 2>&1 || (tail -30 $(4)/1_synth.log; exit 1)

# $(call layout_stage,script,log)
layout_stage = FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl $(PINNED) $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)

TOOL_OPTIONS = $(SYNTH_TOOL) $(PNR_TOOL) $(SYNTH_EFFORT)

# four-state simulation, compiled and run at once, which exits non-zero on $error or a
# failed assertion. The checks' runners export list, top and plusargs and run it in a shell.
SIM_THREADS ?= 2
SIMULATE = $(SIM_TOOL) sim --threads $(SIM_THREADS) -nospecify -f "$$list" --top "$$top" $$plusargs
