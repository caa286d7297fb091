ifndef SIM_TOOL
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include flow/outline.mk
comma := ,
CHECK_THREADS = 2
OPENROAD_CHECK = timeout 1800 openroad -threads $(CHECK_THREADS) -exit -no_init -no_splash

# the latest stage that the layout has reached
STAGES = 6_final 5_route 4_cts 3_place
LATEST_DESIGN = $(firstword $(wildcard $(foreach stage,$(STAGES),$(BUILD)/$(stage).def)))
CHECK_DESIGN ?= $(LATEST_DESIGN)

# $(call openroad_check,script,design,log,environment): runs the script, prints its
# own lines and keeps the exit status
openroad_check = mkdir -p $(dir $(3)); \
	$(4) CHECK_DESIGN=$(2) $(OPENROAD_CHECK) $(1) > $(3) 2>&1; status=$$?; \
	grep -v -e '^\[' -e '^  [A-Za-z0-9_]*$$' $(3); \
	[ $$status -eq 0 ] || { [ $$status -ne 124 ] || echo "timed out: $(1)"; exit 1; }

.PHONY: check-pins test-check-pins report-endpoints speed-table check-scan check-xprop check-assertions test-assertions check-mutant-equiv test-mutant-equiv check-vt check-clock report-leakage vt-leakage-report test-checks

# with no layout yet the script would take the folder for the design
check-scan:
	@test -n "$(CHECK_DESIGN)" || { echo "scan shift: FAIL, no layout in $(BUILD)"; exit 1; }
	SIMULATE='$(SIMULATE)' scripts/scan_shift $(CHECK_DESIGN) $(CHECKS)/scan

check-xprop:
	SIMULATE='$(SIMULATE)' scripts/xprop_reset rtl $(CHECKS)/xprop

check-assertions:
	SIMULATE='$(SIMULATE)' scripts/assertions rtl $(CHECKS)/assertions

# the surviving control mutant of sign-off's mutant group, proved to leave the
# sequencer's outputs as the RTL gives them (tests/cases/mutant_equiv)
MUTANT_EQUIV = tests/cases/mutant_equiv
check-mutant-equiv:
	@scripts/mutant_equiv.sh $(MUTANT_EQUIV)/survivor_100.sed $(CHECKS)/mutant_equiv/survivor_100

# the proof must fail, with a trace, on a mutant that changes the phase of a valid tag
test-mutant-equiv:
	@mkdir -p $(TEST)
	@$(call expect_failure,mutant proof of bit 0 stuck,scripts/mutant_equiv.sh $(MUTANT_EQUIV)/bad_phase_bit0.sed \
		$(CHECKS)/mutant_equiv/bad_phase_bit0,$(TEST)/mutant_equiv_bad.out,^mutant equivalence: FAIL$(comma) bad_phase_bit0: the prover says FAIL (exit 2)$(comma) trace)

# the signal pins of the outline's table, in layer, place and size. On the
# compact outline the M4 pins of the west and east edges must also keep clear of
# every macro that reaches the edge with its halo. Release 1.4's layout has
# s_proj_tdata[60] 8 nm into the halo of row bank 0, so the full outline keeps
# the released check of the table alone.
MACRO_HALO = $(shell sed -n 's/^set macro_halo \([0-9.]*\)$$/\1/p' flow/settings.tcl)
MACRO_LEFS = $(foreach macro,$(shell sed -n 's/^set macro_masters {\(.*\)}$$/\1/p' flow/settings.tcl),$(PLATFORM_DIR)/lef/$(macro).lef)
ifeq ($(OUTLINE),compact)
PIN_CHECK = --check --macro-halo $(MACRO_HALO) --macro-lef $(MACRO_LEFS)
else
PIN_CHECK = --check
endif

check-pins:
	@mkdir -p $(CHECKS)/pins
	python3 scripts/pin_table.py $(CHECK_DESIGN) $(PIN_TABLE) $(PIN_CHECK)

# The check must fail on a table with one pin moved by a track. On the compact
# outline it must also fail on a west M4 pin moved onto the span of row bank 4,
# in both the layout and the table.
PIN_BESIDE_MACRO = s_proj_tdata[115]
PIN_BESIDE_MACRO_Y = 20.000
PIN_BESIDE_MACRO_FAILURE = ^pins: FAIL$(comma) s_proj_tdata\[115\] on M4 at y 20.000 to 20.024 of the west edge lies beside gen_row_bank\[4\]\.

test-check-pins:
	@mkdir -p $(TEST)
	@sed 's/^clk\tM7\t56.0000\t0.0000\t56.0320/clk\tM7\t56.0480\t0.0000\t56.0800/' $(PIN_TABLE) > $(TEST)/pins_moved.tsv
	@$(call expect_failure,pin check with clk moved,python3 scripts/pin_table.py $(CHECK_DESIGN) $(TEST)/pins_moved.tsv $(PIN_CHECK),$(TEST)/pins.out,^pins: FAIL$(comma) 1 pins)
ifeq ($(OUTLINE),compact)
	@awk -F'\t' -v OFS='\t' -v pin='$(PIN_BESIDE_MACRO)' -v y=$(PIN_BESIDE_MACRO_Y) \
		'$$1 == pin { $$6 = sprintf("%.4f", y + $$6 - $$4); $$4 = sprintf("%.4f", y); moved++ } 1; END { exit moved != 1 }' \
		$(PIN_TABLE) > $(TEST)/pins_beside_macro.tsv || { echo "no row of $(PIN_BESIDE_MACRO) in $(PIN_TABLE)"; exit 1; }
	@awk -v pin='$(PIN_BESIDE_MACRO)' -v y=$(PIN_BESIDE_MACRO_Y) ' \
		/^UNITS DISTANCE MICRONS/ { units = $$4 } \
		/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
		!pins { found = 0 } \
		pins && $$1 == "-" { name = $$2; gsub(/\\/, "", name); found = name == pin } \
		found && $$2 == "LAYER" { low = $$6 } \
		found && $$2 == "PLACED" { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " $$4 " " (int(y * units + 0.5) - low) " )"); moved++ } \
		{ print } END { exit moved != 1 }' \
		$(CHECK_DESIGN) > $(TEST)/pins_beside_macro.def || { echo "no placed pin $(PIN_BESIDE_MACRO) in $(CHECK_DESIGN)"; exit 1; }
	@$(call expect_failure,pin check with $(PIN_BESIDE_MACRO) beside row bank 4,python3 scripts/pin_table.py $(TEST)/pins_beside_macro.def \
		$(TEST)/pins_beside_macro.tsv $(PIN_CHECK),$(TEST)/pins_beside_macro.out,$(PIN_BESIDE_MACRO_FAILURE))
	@! grep -q 'differ from' $(TEST)/pins_beside_macro.out || { echo "the moved pin's layout and table differ ($(TEST)/pins_beside_macro.out)"; exit 1; }
endif

# the compact pin table, from release 1.4's table, the free spans of the
# compact outline's west and east edges and its M6 straps
.PHONY: pin-table-compact check-pin-table-compact
COMPACT_PIN_TABLE = flow/pins_compact.tsv
COMPACT_PIN_ARGUMENTS = flow/pins.tsv --width 209.952 --west-span 44.288 105.568 --east-span 86.288 124.850 \
	--m6-straps 1.352 5.4 0.288 0.096

pin-table-compact:
	python3 scripts/pin_table_compact.py $(COMPACT_PIN_ARGUMENTS) $(COMPACT_PIN_TABLE)

check-pin-table-compact:
	@mkdir -p $(CHECKS)/pins
	@python3 scripts/pin_table_compact.py $(COMPACT_PIN_ARGUMENTS) $(CHECKS)/pins/pins_compact.tsv
	@diff $(COMPACT_PIN_TABLE) $(CHECKS)/pins/pins_compact.tsv > $(CHECKS)/pins/pins_compact.diff \
		&& echo "pin table: PASS, $(COMPACT_PIN_TABLE) equals the table generated now" \
		|| { echo "pin table: FAIL, $(COMPACT_PIN_TABLE) differs from the table generated now ($(CHECKS)/pins/pins_compact.diff)"; \
			head -10 $(CHECKS)/pins/pins_compact.diff; exit 1; }

# worst setup at SS and hold at FF of each class of endpoint, in both modes, on
# sign-off's extraction of the layout. Where that is missing the four jobs
# extract the layout each into a work folder of its own: with one folder, a job
# read the SPEF that another was still writing.
ENDPOINT_SPEF ?= $(SIGNOFF_RUN)/parasitics
report-endpoints:
	@mkdir -p $(CHECKS)/endpoints
	@jobs=; for mode in func shift; do for check in setup:ss hold:ff; do \
		CHECK_SPEF=$(ENDPOINT_SPEF) CLASS_SDC=constraints/$$mode.sdc CLASS_CHECK=$${check%%:*} CLASS_CORNER=$${check##*:} \
			CHECK_WORK=$(CHECKS)/endpoints/$$mode.$${check%%:*} CHECK_DESIGN=$(CHECK_DESIGN) $(OPENROAD_CHECK) scripts/endpoint_classes.tcl \
			> $(CHECKS)/endpoints/$$mode.$${check%%:*}.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for log in $(CHECKS)/endpoints/func.setup.log $(CHECKS)/endpoints/func.hold.log \
			$(CHECKS)/endpoints/shift.setup.log $(CHECKS)/endpoints/shift.hold.log; do \
		grep -v -e '^\[' -e '^  [A-Za-z0-9_]*$$' $$log; grep -q '^endpoint classes: PASS' $$log || status=1; \
	done; exit $$status

# failing endpoints by unit and class, paths from input ports apart, at SS for
# setup and at FF for hold below 5 ps, each group's worst path in full beside
# it. The layout's own SPEF serves between sign-off runs.
SPEED_SPEF ?= $(ENDPOINT_SPEF)
SPEED = $(CHECKS)/speed
speed-table:
	@mkdir -p $(SPEED)
	@jobs=; for mode in func shift; do for check in setup:ss:0 hold:ff:5; do \
		name=$${check%%:*}; rest=$${check#*:}; corner=$${rest%%:*}; limit=$${rest#*:}; \
		CHECK_SPEF=$(SPEED_SPEF) CLASS_SDC=constraints/$$mode.sdc CLASS_CHECK=$$name CLASS_CORNER=$$corner CLASS_LIMIT=$$limit \
			CLASS_PATHS=$(SPEED)/$$mode.$$name.paths CHECK_WORK=$(SPEED)/$$mode.$$name CHECK_DESIGN=$(CHECK_DESIGN) \
			$(OPENROAD_CHECK) scripts/speed_table.tcl > $(SPEED)/$$mode.$$name.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for log in $(SPEED)/func.setup.log $(SPEED)/func.hold.log $(SPEED)/shift.setup.log $(SPEED)/shift.hold.log; do \
		sed -n '/^speed table: /,$$p' $$log; grep -q '^speed table: [0-9]* groups' $$log || { echo "speed table: FAIL, $$log did not finish"; status=1; }; \
	done; exit $$status

check-vt:
	@$(call openroad_check,scripts/vt_mix.tcl,$(CHECK_DESIGN),$(CHECKS)/vt/vt_mix.log)

check-clock:
	@$(call openroad_check,scripts/clock_tree.tcl,$(CHECK_DESIGN),$(CHECKS)/clock/clock_tree.log)

# leakage at the workload activity of the full sign-off run of a layout
LEAKAGE_RUN ?= $(SIGNOFF_RUN)
LEAKAGE_LAYOUT ?= $(BUILD)/6_final.def
leakage_activity = CHECK_ACTIVITY_RUN=$(1) CHECK_ACTIVITY_LAYOUT=$(2)

report-leakage:
	@$(call openroad_check,scripts/leakage.tcl,$(CHECK_DESIGN),$(CHECKS)/leakage/$(basename $(notdir $(CHECK_DESIGN))).log,CHECK_WORK=$(CHECKS)/leakage OPENROAD_CHECK='$(OPENROAD_CHECK)' $(call leakage_activity,$(LEAKAGE_RUN),$(LEAKAGE_LAYOUT)))

# the databases before and after Vt recovery, read side by side, each with the
# activity of a sign-off run and the layout that run judged
VT_LEAKAGE_BEFORE ?= $(BUILD)/5_1_eco.def
VT_LEAKAGE_BEFORE_RUN ?= $(SIGNOFF_RUN)
VT_LEAKAGE_BEFORE_LAYOUT ?= $(BUILD)/6_final.def
VT_LEAKAGE_AFTER ?= $(BUILD)/6_final.def
VT_LEAKAGE_AFTER_RUN ?= $(SIGNOFF_RUN)
VT_LEAKAGE_REPORT ?= $(BUILD)/views/$(VIEW_CELL)_vt_leakage.rst

vt-leakage-report:
	@OPENROAD_CHECK='$(OPENROAD_CHECK)' python3 scripts/vt_leakage_report.py --work $(CHECKS)/vt_leakage \
		--before-run $(VT_LEAKAGE_BEFORE_RUN) --before-layout $(VT_LEAKAGE_BEFORE_LAYOUT) --after-run $(VT_LEAKAGE_AFTER_RUN) \
		$(VT_LEAKAGE_BEFORE) $(VT_LEAKAGE_AFTER) $(VT_LEAKAGE_REPORT)

# Each check must fail on its bad input with the reason given. A check that
# passes there, or fails for another reason, fails this target.
# $(call expect_failure,case,command,output,expected line)
expect_failure = ( $(2) ) > $(3) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -e '$(4)' $(3); then echo "$(1): fails as expected"; \
	else echo "$(1): did not fail as expected (exit $$status, $(3))"; tail -3 $(3); exit 1; fi

TEST = $(CHECKS)/test
PLACED_DESIGN = $(BUILD)/3_place.def

SCAN_CUT = SIMULATE='$(SIMULATE)' scripts/scan_shift $(TEST)/scan_faults/cut.v $(TEST)/scan_cut
SCAN_CUT_FAILURE = ^scan shift: FAIL, chain [0-9]*: cut after
SCAN_SWAP = SIMULATE='$(SIMULATE)' scripts/scan_shift $(TEST)/scan_faults/swap.v $(TEST)/scan_swap
SCAN_SWAP_FAILURE = ^scan shift: FAIL, chain [0-9]* lost
XPROP = SIMULATE='$(SIMULATE)' scripts/xprop_reset $(TEST)/xprop_no_reset/rtl $(TEST)/xprop_no_reset
XPROP_FAILURE = ^four-state reset: FAIL, m_vox_tvalid unknown
XPROP_SATURATED = SIMULATE='$(SIMULATE)' scripts/xprop_reset $(TEST)/xprop_saturated_no_reset/rtl $(TEST)/xprop_saturated_no_reset
XPROP_SATURATED_FAILURE = ^four-state reset: FAIL, .*status_saturated unknown at 2 edges from power-up
VT = $(call openroad_check,scripts/vt_mix.tcl,tests/cases/vt_mix_bad/bp_slice.def,$(TEST)/vt_mix.log)
VT_FAILURE = ^Vt mix: FAIL, SLVT 40.0% over 35%, RVT 20.0% under 30%
CLOCK = $(call openroad_check,scripts/clock_tree.tcl,tests/cases/timing_small/bp_slice.v,$(TEST)/clock_tree.log)
CLOCK_FAILURE = ^clock tree: FAIL, bp_slice.v is from before the clock tree
ENDPOINTS = $(call openroad_check,scripts/endpoint_classes.tcl,tests/cases/timing_small/bp_slice.v,$(TEST)/endpoints.log,CLASS_SDC=constraints/func.sdc CLASS_CHECK=setup CLASS_CORNER=ss)
ENDPOINTS_FAILURE = ^endpoint classes: FAIL, bp_slice.v is from before the clock tree
LEAKAGE = $(call openroad_check,scripts/leakage.tcl,tests/cases/timing_small/bp_slice.v,$(TEST)/leakage.log,$(call leakage_activity,$(LEAKAGE_RUN),$(LEAKAGE_LAYOUT)))
LEAKAGE_PARTIAL = $(call openroad_check,scripts/leakage.tcl,$(LEAKAGE_LAYOUT),$(TEST)/leakage_partial.log,$(call leakage_activity,tests/cases/signoff_runs/partial,$(LEAKAGE_LAYOUT)))
LEAKAGE_PARTIAL_FAILURE = ^leakage: FAIL, no workload activity (no tests/cases/signoff_runs/partial/activity/activity.tcl)
LEAKAGE_OTHER = $(call openroad_check,scripts/leakage.tcl,$(LEAKAGE_LAYOUT),$(TEST)/leakage_other.log,$(call leakage_activity,tests/cases/signoff_runs/other_layout,$(LEAKAGE_LAYOUT)))
LEAKAGE_OTHER_FAILURE = ^leakage: FAIL, the workload activity of tests/cases/signoff_runs/other_layout is not of $(LEAKAGE_LAYOUT) as it is now
ROUTED_DESIGN = $(firstword $(wildcard $(BUILD)/6_final.def $(BUILD)/5_route.def))
CLOCK_TARGETS = $(call openroad_check,scripts/clock_tree.tcl,$(ROUTED_DESIGN),$(TEST)/clock_targets.log,CLOCK_INSERTION_PS=100 CLOCK_SKEW_PS=5)
CLOCK_TARGETS_FAILURE = ^clock tree: FAIL, clk insertion [0-9.]* ps over 100, clk skew [0-9.]* ps over 5
LEAKAGE_FAILURE = ^leakage: FAIL, .* setup -[0-9.]* ps at SS
VT_LEAKAGE = OPENROAD_CHECK='$(OPENROAD_CHECK)' python3 scripts/vt_leakage_report.py --work $(TEST)/vt_leakage \
	--before-run $(LEAKAGE_RUN) --before-layout $(LEAKAGE_LAYOUT) --after-run $(LEAKAGE_RUN) \
	tests/cases/vt_mix_bad/bp_slice.def tests/cases/vt_mix_bad/bp_slice.def $(TEST)/vt_leakage/report.rst
VT_LEAKAGE_FAILURE = ^Vt and leakage report: FAIL, after recovery SLVT 40.0% over 35%, RVT 20.0% under 30%

test-checks:
	@mkdir -p $(TEST)/scan_faults $(TEST)/xprop_no_reset
	@FAULT_DESIGN=$(PLACED_DESIGN) FAULT_FOLDER=$(TEST)/scan_faults $(OPENROAD_CHECK) tests/cases/scan_faults/faults.tcl \
		> $(TEST)/scan_faults/faults.log 2>&1 || { tail -5 $(TEST)/scan_faults/faults.log; exit 1; }
	@$(call expect_failure,scan shift on a cut chain,$(SCAN_CUT),$(TEST)/scan_cut.out,$(SCAN_CUT_FAILURE))
	@$(call expect_failure,scan shift with D and SE swapped,$(SCAN_SWAP),$(TEST)/scan_swap.out,$(SCAN_SWAP_FAILURE))
	@rm -rf $(TEST)/xprop_no_reset/rtl && cp -r rtl $(TEST)/xprop_no_reset/rtl
	@patch -s -p1 -d $(TEST)/xprop_no_reset < tests/cases/xprop_no_reset/output_valid.patch
	@$(call expect_failure,four-state reset with output_valid not reset,$(XPROP),$(TEST)/xprop.out,$(XPROP_FAILURE))
	@rm -rf $(TEST)/xprop_saturated_no_reset && mkdir -p $(TEST)/xprop_saturated_no_reset && cp -r rtl $(TEST)/xprop_saturated_no_reset/rtl
	@patch -s -p1 -d $(TEST)/xprop_saturated_no_reset < tests/cases/xprop_saturated_no_reset/saturated_flag.patch
	@$(call expect_failure,four-state reset with STATUS.SATURATED not reset,$(XPROP_SATURATED),$(TEST)/xprop_saturated.out,$(XPROP_SATURATED_FAILURE))
	@$(call expect_failure,Vt mix of a small layout,$(VT),$(TEST)/vt_mix.out,$(VT_FAILURE))
	@$(call expect_failure,clock tree of a netlist without a tree,$(CLOCK),$(TEST)/clock_tree.out,$(CLOCK_FAILURE))
	@$(call expect_failure,endpoint classes of a netlist without a tree,$(ENDPOINTS),$(TEST)/endpoints.out,$(ENDPOINTS_FAILURE))
	@$(call expect_failure,leakage report of a path that misses setup,$(LEAKAGE),$(TEST)/leakage.out,$(LEAKAGE_FAILURE))
	@$(call expect_failure,leakage report with a sign-off run that has no activity,$(LEAKAGE_PARTIAL),$(TEST)/leakage_partial.out,$(LEAKAGE_PARTIAL_FAILURE))
	@$(call expect_failure,leakage report with the activity of another layout,$(LEAKAGE_OTHER),$(TEST)/leakage_other.out,$(LEAKAGE_OTHER_FAILURE))
	@$(call expect_failure,Vt and leakage report with a small layout after recovery,$(VT_LEAKAGE),$(TEST)/vt_leakage.out,$(VT_LEAKAGE_FAILURE))
ifneq ($(ROUTED_DESIGN),)
	@$(call expect_failure,clock tree of $(notdir $(ROUTED_DESIGN)) against 100 and 5 ps,$(CLOCK_TARGETS),$(TEST)/clock_targets.out,$(CLOCK_TARGETS_FAILURE))
else
	@echo "clock tree against low targets: not run, no routed layout yet"
endif

# each bad RTL of tests/cases/assertions_bad breaks the hand-off of one assertion
ASSERTION_CASES = word_gate:operands_still contribution_gate:dropped_voxel_zero repeated_write:sum_written_once \
	stalled_read:walk_read_taken bus_word:kept_word_known

test-assertions:
	@for case in $(ASSERTION_CASES); do \
		name=$${case%%:*}; label=$${case#*:}; folder=$(TEST)/assertions/$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ \
			&& patch -s -p1 -d $$folder < tests/cases/assertions_bad/$$name.patch || exit 1; \
		SIMULATE='$(SIMULATE)' scripts/assertions $$folder/rtl $$folder/run > $$folder.out 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^assertions: FAIL, $$label in " $$folder.out; then \
			echo "assertions with $$name.patch: fails as expected"; \
		else \
			echo "assertions with $$name.patch: did not fail as expected (exit $$status, $$folder.out)"; tail -3 $$folder.out; exit 1; \
		fi; \
	done
