ifndef SIM_TOOL
include tools/tools.mk
endif

include flow/outline.mk

comma := ,
POWER = $(BUILD)/power
POWER_PROBE = build/power/probe
POWER_SIGNOFF = build/signoff
POWER_PREFIX = $(patsubst %-1g2,%,$(CONFIG_NAME))
WALK_WINDOWS = signoff/walk_windows.tsv
POWER_BAD = tests/cases/power_bad

# the full sign-off run of the layout, whose power check covers the whole workload run
POWER_WHOLE_RUN ?= $(SIGNOFF_RUN)
POWER_WHOLE_NAME ?= $(notdir $(POWER_WHOLE_RUN))

.PHONY: walk-probe walk-windows check-walk-windows power-walk power-twotiles power-whole sram-selects \
	test-power test-walk-windows test-power-split test-register-ranks test-sram-selects

# RTL testbench runs with the probe, then the windows from the cycle model,
# confirmed against them
walk-probe:
	@SIMULATE='$(PINNED) $(SIMULATE)' scripts/walk_probe $(POWER_PROBE) workload twotiles

walk-windows: walk-probe
	@$(PINNED) python3 scripts/walk_windows.py --probe $(POWER_PROBE) --table $(WALK_WINDOWS) --configurations signoff

# the committed windows equal what the model and the RTL give now
check-walk-windows: walk-windows
	git diff --exit-code --stat -- $(WALK_WINDOWS) $(foreach prefix,bp_slice bp_slice-compact,signoff/$(prefix)-walk.toml signoff/$(prefix)-twotiles.toml)

# $(call power_tables,run folder,window,name): the split and rank tables of one power run
power_tables = $(PINNED) python3 scripts/power_split.py $(1) --window $(2) --windows $(WALK_WINDOWS) \
		--out $(POWER)/$(3)_split.rst && \
	$(PINNED) python3 scripts/register_ranks.py $(1) --window $(2) --windows $(WALK_WINDOWS) --out $(POWER)/$(3)_ranks.rst

# one sign-off power run over a walk and its tables, for each run of the windows.
# The workload's walk carries the energy goal, which is judged with the other
# goals of the grade, so that run adds the groups that measure them.
POWER_CHECKS_walk = bench,placement,power,goals
POWER_CHECKS_twotiles = power
power-walk power-twotiles: power-%: walk-windows
	$(PINNED) signoff run signoff/$(POWER_PREFIX)-$*.toml --only $(POWER_CHECKS_$*) --out $(POWER_SIGNOFF)/$(POWER_PREFIX)-power-$*
	@$(call power_tables,$(POWER_SIGNOFF)/$(POWER_PREFIX)-power-$*,walk,$*)

# the tables of the whole workload run, from a full sign-off run
power-whole:
	@$(call power_tables,$(POWER_WHOLE_RUN),whole,$(POWER_WHOLE_NAME)_whole)

# selects counted in the RTL runs, and compared with the netlist's activity
# where the power runs over the walks exist
SELECT_ACTIVITY = $(foreach run,walk:workload twotiles:twotiles,$(if $(wildcard $(POWER_SIGNOFF)/$(POWER_PREFIX)-power-$(firstword $(subst :, ,$(run)))/activity/activity.tcl),--activity $(lastword $(subst :, ,$(run)))=$(POWER_SIGNOFF)/$(POWER_PREFIX)-power-$(firstword $(subst :, ,$(run)))))

sram-selects: walk-windows
	@$(PINNED) python3 scripts/sram_selects.py --probe $(POWER_PROBE) --windows $(WALK_WINDOWS) $(SELECT_ACTIVITY) \
		--out $(POWER)/sram_selects.rst

# each script must fail on its bad input with the reason given
POWER_TEST = $(POWER)/test
# $(call expect_power_failure,case,command,expected line)
expect_power_failure = mkdir -p $(POWER_TEST); ( $(2) ) > $(POWER_TEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -e '$(3)' $(POWER_TEST)/$(1).log; then echo "$(1): fails as expected"; \
	else echo "$(1): did not fail as expected (exit $$status, $(POWER_TEST)/$(1).log)"; tail -3 $(POWER_TEST)/$(1).log; exit 1; fi

test-power: test-walk-windows test-power-split test-register-ranks test-sram-selects

test-walk-windows:
	@$(call expect_power_failure,walk_windows,python3 scripts/walk_windows.py --probe $(POWER_BAD)/probe \
		--table $(POWER_TEST)/walk_windows.tsv --configurations $(POWER_TEST),^walk windows: FAIL$(comma) workload differs: first column walked)

test-power-split:
	@$(call expect_power_failure,power_split,python3 scripts/power_split.py $(POWER_BAD)/no_power --window walk \
		--windows $(WALK_WINDOWS) --out $(POWER_TEST)/no_power.rst,^power split: FAIL$(comma) .*no_power/report.json has no power section)

test-register-ranks:
	@$(call expect_power_failure,register_ranks,python3 scripts/register_ranks.py $(POWER_BAD)/whole_run --window walk \
		--windows $(WALK_WINDOWS) --out $(POWER_TEST)/whole_run.rst,^register ranks: FAIL$(comma) the power run spans 23143.37 ns$(comma) the walk of workload 14723.90 ns)

test-sram-selects: walk-probe
	@$(call expect_power_failure,sram_selects,python3 scripts/sram_selects.py --probe $(POWER_PROBE) --runs workload \
		--windows $(POWER_BAD)/walk_windows_outside.tsv --out $(POWER_TEST)/outside.rst,^sram selects: FAIL$(comma) the probe of workload saw 17697 cycles)
