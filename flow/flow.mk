include tools/tools.mk

TOP ?= bp_slice
BUILD ?= build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
MACROS = fakeram_256x64 fakeram7_256x256

# RTL in the order of the design description, else every file in rtl/
RTL_FILES ?= $(or $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(filter-out constraints/views.sdc,$(sort $(wildcard constraints/*.sdc)))
LAYOUT_FILES = flow/setup.tcl flow/settings.tcl tools/tools.mk

export PLATFORM_DIR
export FLOW_BUILD = $(BUILD)
export FLOW_NETLIST = $(BUILD)/1_synth.v
export FLOW_SDC = constraints/flow.sdc

.PHONY: synth floorplan place cts route eco vt finish gds check-floorplan picture FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_1_eco.odb
vt: $(BUILD)/5_2_vt.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# stages follow the content of their inputs, not their dates: a stamp holds each
# input's hash and is rewritten only when that changes.
STAMPS = $(BUILD)/stamps
hashes = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/options: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP) $(RTL_FILES) $(MACROS) $(TOOL_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(STAMPS)/%
FORCE:

$(BUILD)/1_synth.v: $(call hashes,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk) $(STAMPS)/options
	@mkdir -p $(BUILD)
	$(call synthesize,$(TOP),$(RTL_FILES),constraints/flow.sdc,$(BUILD))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: \
		$(call hashes,$(BUILD)/1_synth.v flow/floorplan.tcl $(LAYOUT_FILES) $(SDC_FILES))
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: \
		$(call hashes,$(BUILD)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/netlist_trace.tcl $(LAYOUT_FILES) $(SDC_FILES))
	$(call layout_stage,flow/place.tcl,$(BUILD)/3_place.log)

# stages behind placement time setup at ss and hold at ff together
CORNER_FILES = flow/corners.tcl flow/settings.tcl tools/tools.mk tools/hooks.tcl

$(BUILD)/4_cts.odb: $(call hashes,$(BUILD)/3_place.odb flow/cts.tcl $(CORNER_FILES) $(SDC_FILES))
	$(call layout_stage,flow/cts.tcl,$(BUILD)/4_cts.log)

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.spef &: $(call hashes,$(BUILD)/4_cts.odb flow/route.tcl $(CORNER_FILES) $(SDC_FILES))
	$(call layout_stage,flow/route.tcl,$(BUILD)/5_route.log)

$(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.def $(BUILD)/5_1_eco.spef &: $(call hashes,$(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/eco.tcl $(CORNER_FILES) $(SDC_FILES))
	$(call layout_stage,flow/eco.tcl,$(BUILD)/5_1_eco.log)

$(BUILD)/5_2_vt.odb: $(call hashes,$(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.spef flow/vt_recovery.tcl $(CORNER_FILES) $(SDC_FILES))
	$(call layout_stage,flow/vt_recovery.tcl,$(BUILD)/5_2_vt.log)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: \
		$(call hashes,$(BUILD)/5_2_vt.odb flow/finish.tcl $(CORNER_FILES) $(SDC_FILES))
	$(call layout_stage,flow/finish.tcl,$(BUILD)/6_final.log)

# the cells' layouts are merged into the routed DEF. The kit has no layout of the
# SRAMs, so they stay empty cells.
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/stream_gds.py
	STREAM_DEF=$(BUILD)/6_final.def STREAM_GDS=$@ STREAM_TOP=$(TOP) STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		STREAM_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
		STREAM_CELLS="$(CELL_GDS)" STREAM_EMPTY='fakeram.*' \
		$(PYTHON_EXE) flow/stream_gds.py > $(BUILD)/6_final_gds.log 2>&1 || (tail -20 $(BUILD)/6_final_gds.log; exit 1)

check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def
	CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_STAGE=floorplan openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
		> $(BUILD)/check_floorplan.log 2>&1 || (grep -v '^\[INFO' $(BUILD)/check_floorplan.log; exit 1)
	CHECK_DEF=$(BUILD)/3_place.def CHECK_STAGE=place openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
		> $(BUILD)/check_place.log 2>&1 || (grep -v '^\[INFO' $(BUILD)/check_place.log; exit 1)
	@grep -h 'floorplan check:' $(BUILD)/check_floorplan.log $(BUILD)/check_place.log

picture: $(BUILD)/3_place.png doc/layout.png runs/layout_routed.png
$(BUILD)/3_place.png: $(BUILD)/3_place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

doc/layout.png: $(BUILD)/6_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(BUILD)/picture_final.log 2>&1
	convert $@ -colors 64 PNG8:$@

runs/layout_routed.png: $(BUILD)/6_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(BUILD)/picture_routed.log 2>&1
	convert $@ -colors 64 PNG8:$@

# the floorplan check must fail on the bad layout of tests/cases/floorplan_bad
BAD_LAYOUT = tests/cases/floorplan_bad
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)
	@CHECK_DEF=$(BAD_LAYOUT)/bp_slice.def CHECK_STAGE=place openroad -exit -no_init -no_splash \
		scripts/check_floorplan.tcl > $(BUILD)/check_bad_layout.log 2>&1; \
	status=$$?; missing=0; \
	while IFS= read -r line; do \
		grep -qxF -- "$$line" $(BUILD)/check_bad_layout.log || { echo "missing: $$line"; missing=1; }; \
	done < $(BAD_LAYOUT)/expected.txt; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then echo "floorplan check fails on the bad layout as expected"; \
	else echo "floorplan check did not fail as expected (exit $$status)"; exit 1; fi

# hand-off views of the final layout: abstract, one timing view a corner, each
# written in a session with that corner alone, so that no view takes another
# corner's delays
VIEWS = $(BUILD)/views
VIEW_SESSION = $(PINNED) openroad -threads 1 -exit -no_init -no_splash
.PHONY: views check-views test-check-views
views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_tt.lib $(VIEWS)/$(TOP)_ff.lib \
	$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
	$(VIEWS)/$(TOP)_vt_leakage.rst

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib &: $(BUILD)/6_final.def flow/views.tcl constraints/views.sdc
	@mkdir -p $(VIEWS)
	CHECK_DESIGN=$(BUILD)/6_final.def VIEW_CORNER=ss VIEW_LIB=$(VIEWS)/$(TOP)_ss.lib VIEW_LEF=$(VIEWS)/$(TOP).lef \
		$(VIEW_SESSION) flow/views.tcl > $(VIEWS)/ss.log 2>&1 || (tail -20 $(VIEWS)/ss.log; exit 1)

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/6_final.def flow/views.tcl constraints/views.sdc
	@mkdir -p $(VIEWS)
	CHECK_DESIGN=$(BUILD)/6_final.def VIEW_CORNER=$* VIEW_LIB=$@ \
		$(VIEW_SESSION) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; exit 1)

# one self-contained constraint file a mode, with the port budgets resolved
# against the tree of this layout
$(VIEWS)/$(TOP)_%.sdc: $(BUILD)/6_final.def $(BUILD)/6_final.spef flow/views_sdc.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)
	CHECK_DESIGN=$(BUILD)/6_final.def VIEW_MODE=$* VIEW_SDC=$@ \
		$(VIEW_SESSION) flow/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/sdc_$*.log; exit 1)

$(VIEWS)/$(TOP)_vt_leakage.rst: $(BUILD)/5_1_eco.def $(BUILD)/6_final.def
	@mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory -f scripts/checks.mk vt-leakage-report VT_LEAKAGE_BEFORE=$(BUILD)/5_1_eco.def \
		VT_LEAKAGE_AFTER=$(BUILD)/6_final.def VT_LEAKAGE_REPORT=$@

$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(TOP).v: $(BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(TOP).spef: $(BUILD)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# the netlist, parasitics, constraints and Liberty of the views, read alone in a
# fresh timer session for each mode and corner
check-views: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
	@status=0; for session in func:ss func:ff shift:ss shift:ff; do \
		mode=$${session%%:*}; corner=$${session##*:}; \
		VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PINNED) sta -no_init -exit scripts/read_views.tcl \
			> $(VIEWS)/read_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -h '^views: ' $(VIEWS)/read_$${mode}_$$corner.log || { echo "views: FAIL, $$mode at $$corner did not finish"; status=1; }; \
	done; exit $$status

# the views check must fail on constraints without port budgets
test-check-views: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef
	@mkdir -p $(BUILD)/views_bad
	@ln -sf $(abspath $(VIEWS)/$(TOP).v) $(BUILD)/views_bad/$(TOP).v
	@ln -sf $(abspath $(VIEWS)/$(TOP).spef) $(BUILD)/views_bad/$(TOP).spef
	@cp tests/cases/placed_bad/clocks_only.sdc $(BUILD)/views_bad/$(TOP)_func.sdc
	@VIEWS=$(BUILD)/views_bad VIEW_MODE=func VIEW_CORNER=ss $(PINNED) sta -no_init -exit scripts/read_views.tcl \
		> $(BUILD)/views_bad/read.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^views: FAIL, .* unconstrained endpoints [1-9]' $(BUILD)/views_bad/read.log; then \
		echo "views check fails on constraints without port budgets as expected"; \
	else echo "views check did not fail as expected (exit $$status)"; exit 1; fi
