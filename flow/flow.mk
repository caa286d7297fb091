include tools/tools.mk

TOP ?= bp_slice
include flow/outline.mk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
MACROS = fakeram_256x64 fakeram7_256x256

# RTL in the order of the design description, else every file in rtl/
RTL_FILES ?= $(or $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
SDC_FILES = $(filter-out constraints/views.sdc,$(sort $(wildcard constraints/*.sdc)))
LAYOUT_FILES = flow/setup.tcl flow/settings.tcl $(OUTLINE_SETTINGS) tools/tools.mk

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
		$(call hashes,$(BUILD)/1_synth.v flow/floorplan.tcl $(PIN_TABLE) $(LAYOUT_FILES) $(SDC_FILES))
	$(call layout_stage,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: \
		$(call hashes,$(BUILD)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/netlist_trace.tcl $(LAYOUT_FILES) $(SDC_FILES))
	$(call layout_stage,flow/place.tcl,$(BUILD)/3_place.log)

# stages behind placement time setup at ss and hold at ff together
CORNER_FILES = flow/corners.tcl flow/settings.tcl $(OUTLINE_SETTINGS) tools/tools.mk tools/hooks.tcl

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

# the floorplan check must fail on the bad layout of its outline, read at
# placement for the full outline and at the floorplan for the compact one
ifeq ($(OUTLINE),compact)
BAD_LAYOUT = tests/cases/floorplan_bad_compact
BAD_LAYOUT_STAGE = floorplan
else
BAD_LAYOUT = tests/cases/floorplan_bad
BAD_LAYOUT_STAGE = place
endif
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)
	@CHECK_DEF=$(BAD_LAYOUT)/bp_slice.def CHECK_STAGE=$(BAD_LAYOUT_STAGE) openroad -exit -no_init -no_splash \
		scripts/check_floorplan.tcl > $(BUILD)/check_bad_layout.log 2>&1; \
	status=$$?; missing=0; \
	while IFS= read -r line; do \
		grep -qxF -- "$$line" $(BUILD)/check_bad_layout.log || { echo "missing: $$line"; missing=1; }; \
	done < $(BAD_LAYOUT)/expected.txt; \
	if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then echo "floorplan check fails on the bad layout as expected"; \
	else echo "floorplan check did not fail as expected (exit $$status)"; exit 1; fi

# Hand-off views of a layout folder: abstract, one timing view a corner, each
# written in a session with that corner alone, so that no view takes another
# corner's delays. The parasitics, the workload activity of the leakage report
# and the figures that the read-back must meet come from the full sign-off run
# of the same layout, so the views are written after that run.
# $(call layout_views,prefix,layout,views,sign-off run,release,release's sign-off run)
# The release gives the Vt and leakage report its database before recovery.
VIEW_SESSION = $(PINNED) openroad -threads 1 -exit -no_init -no_splash
VIEW_SDCS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))

# The views carry the cell name VIEW_CELL. On the compact outline that is
# bp_slice_compact, not the layout's own bp_slice, so that a library holding
# both outlines has no two cells of one name, and the netlist, extraction and
# GDS are copies with the design renamed.
export VIEW_CELL
ifeq ($(VIEW_CELL),$(TOP))
view_netlist = cp $(1) $(2)
view_spef = ln -f $(1) $(2) 2> /dev/null || cp $(1) $(2)
view_gds = cp $(1) $(2)
else
view_netlist = sed 's/^module $(TOP) (/module $(VIEW_CELL) (/' $(1) > $(2) \
	&& [ "$$(grep -c '^module ' $(2))" = 1 ] && grep -q '^module $(VIEW_CELL) (' $(2) \
	|| { rm -f $(2); echo "views: FAIL, $(1) holds no single module $(TOP)"; exit 1; }
view_spef = rm -f $(2) && sed '/^\*DESIGN /s/"$(TOP)"/"$(VIEW_CELL)"/' $(1) > $(2) && head -5 $(2) | grep -qx '\*DESIGN "$(VIEW_CELL)"' \
	|| { rm -f $(2); echo "views: FAIL, $(1) is not of design $(TOP)"; exit 1; }
GDS_RENAME = flow/rename_gds.py
view_gds = $(PYTHON_EXE) $(GDS_RENAME) $(1) $(2) $(TOP) $(VIEW_CELL)
endif

# $(call signoff_run_of,run,DEF): fails unless the run is a full one of the DEF as it is now
signoff_run_of = test -f $(1)/report.json && ! grep -q '"verdict": "PARTIAL"' $(1)/report.json \
	&& grep -qF "\"$(2)\": \"$$(sha256sum < $(2) | cut -c1-64)\"" $(1)/report.json \
	|| { echo "views: FAIL, $(1) holds no full sign-off run of $(2) as it is now"; exit 1; }

# $(call read_views,views,sign-off run,DEF): each mode at SS and FF in a fresh timer session
read_views = status=0; for session in func:ss func:ff shift:ss shift:ff; do \
		mode=$${session%%:*}; corner=$${session\#\#*:}; \
		VIEWS=$(1) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SIGNOFF=$(2) VIEW_LAYOUT=$(3) \
			$(PINNED) sta -no_init -exit scripts/read_views.tcl > $(1)/read_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -h '^views: ' $(1)/read_$${mode}_$$corner.log || { echo "views: FAIL, $$mode at $$corner did not finish"; status=1; }; \
	done; exit $$status

define layout_views
.PHONY: $(1)views $(1)check-views $(1)check-abstract
$(1)views: $(3)/$(VIEW_CELL).lef $(3)/$(VIEW_CELL)_ss.lib $(3)/$(VIEW_CELL)_tt.lib $(3)/$(VIEW_CELL)_ff.lib \
	$(3)/$(VIEW_CELL).gds $(3)/$(VIEW_CELL).v $(3)/$(VIEW_CELL).spef $(foreach view,$(VIEW_SDCS),$(3)/$(VIEW_CELL)_$(view).sdc) \
	$(3)/$(VIEW_CELL)_vt_leakage.rst

# Sign-off's extraction of each corner, linked so that a later run, which
# empties its folder, leaves the views whole. The links keep the run's dates,
# which follow the DEF's, so they wait only on the DEF.
$(3)/parasitics/SS.spef $(3)/parasitics/TT.spef $(3)/parasitics/FF.spef &: $(2)/6_final.def
	@$$(call signoff_run_of,$(4),$(2)/6_final.def)
	@rm -rf $(3)/parasitics && mkdir -p $(3)/parasitics
	@for corner in SS TT FF; do \
		ln -f $(4)/parasitics/$$$$corner.spef $(3)/parasitics/ 2> /dev/null || cp $(4)/parasitics/$$$$corner.spef $(3)/parasitics/ \
			|| { rm -rf $(3)/parasitics; exit 1; }; \
	done

# The kit has one set of extraction rules, so sign-off's three corners hold the
# same parasitics and one file is handed over. It waits on SS.spef alone,
# because the links keep the run's dates and the other two were written later.
$(3)/$(VIEW_CELL).spef: $(3)/parasitics/SS.spef
	@cmp -s $(3)/parasitics/SS.spef $(3)/parasitics/TT.spef && cmp -s $(3)/parasitics/SS.spef $(3)/parasitics/FF.spef \
		|| { echo "views: FAIL, the corners' extractions differ, so one SPEF serves no view"; exit 1; }
	$$(call view_spef,$(3)/parasitics/SS.spef,$$@)

$(3)/$(VIEW_CELL).lef $(3)/$(VIEW_CELL)_ss.lib &: $(2)/6_final.def $(3)/parasitics/SS.spef flow/views.tcl flow/abstract.tcl constraints/views.sdc
	@mkdir -p $(3)
	CHECK_DESIGN=$(2)/6_final.def CHECK_SPEF=$(3)/parasitics VIEW_CORNER=ss VIEW_LIB=$(3)/$(VIEW_CELL)_ss.lib VIEW_LEF=$(3)/$(VIEW_CELL).lef \
		$$(VIEW_SESSION) flow/views.tcl > $(3)/ss.log 2>&1 || (tail -20 $(3)/ss.log; exit 1)

$(3)/$(VIEW_CELL)_%.lib: $(2)/6_final.def $(3)/parasitics/SS.spef flow/views.tcl constraints/views.sdc
	@mkdir -p $(3)
	CHECK_DESIGN=$(2)/6_final.def CHECK_SPEF=$(3)/parasitics VIEW_CORNER=$$* VIEW_LIB=$$@ \
		$$(VIEW_SESSION) flow/views.tcl > $(3)/$$*.log 2>&1 || (tail -20 $(3)/$$*.log; exit 1)

# one self-contained constraint file a mode and corner, with the port budgets
# resolved against the tree of this layout at that corner, as sign-off resolves
# them
$(3)/$(VIEW_CELL)_%.sdc: $(2)/6_final.def $(3)/parasitics/SS.spef flow/views_sdc.tcl $(SDC_FILES)
	@mkdir -p $(3)
	CHECK_DESIGN=$(2)/6_final.def CHECK_SPEF=$(3)/parasitics VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) \
		VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)) VIEW_SDC=$$@ \
		$$(VIEW_SESSION) flow/views_sdc.tcl > $(3)/sdc_$$*.log 2>&1 || (tail -20 $(3)/sdc_$$*.log; exit 1)

# The database before recovery is the release's and is no prerequisite here,
# so that a variant never runs the release's stages.
$(3)/$(VIEW_CELL)_vt_leakage.rst: $(2)/6_final.def $(wildcard $(4)/report.json $(6)/report.json)
	@mkdir -p $(3)
	@test -f $(5)/5_1_eco.def || { echo "views: FAIL, no $(5)/5_1_eco.def"; exit 1; }
	$$(MAKE) --no-print-directory -f scripts/checks.mk vt-leakage-report CHECKS=$(2)/checks \
		VT_LEAKAGE_BEFORE=$(5)/5_1_eco.def VT_LEAKAGE_BEFORE_RUN=$(6) VT_LEAKAGE_BEFORE_LAYOUT=$(5)/6_final.def \
		VT_LEAKAGE_AFTER=$(2)/6_final.def VT_LEAKAGE_AFTER_RUN=$(4) VT_LEAKAGE_REPORT=$$@

$(3)/$(VIEW_CELL).gds: $(2)/6_final.gds $(GDS_RENAME)
	@mkdir -p $(3)
	$$(call view_gds,$$<,$$@)
$(3)/$(VIEW_CELL).v: $(2)/6_final.v
	@mkdir -p $(3)
	$$(call view_netlist,$$<,$$@)

# the abstract against the layout: the keep-out open on M1 to M7, the rest of
# the outline obstructed there, and every block shape inside the keep-out
# obstructed
$(1)check-abstract: $(3)/$(VIEW_CELL).lef $(2)/6_final.def
	@CHECK_DESIGN=$(2)/6_final.def CHECK_LEF=$(3)/$(VIEW_CELL).lef $$(VIEW_SESSION) scripts/check_abstract.tcl \
		> $(3)/check_abstract.log 2>&1; status=$$$$?; grep -A 24 '^abstract: ' $(3)/check_abstract.log \
		|| { tail -5 $(3)/check_abstract.log; echo "abstract: FAIL, the check did not finish"; exit 1; }; exit $$$$status

# flat timing of every port at one corner, on the views' netlist and SPEF
$(3)/port_arcs_%.tsv: $(3)/$(VIEW_CELL).v $(3)/$(VIEW_CELL).spef scripts/port_arcs.tcl constraints/views.sdc
	@VIEWS=$(3) VIEW_CORNER=$$* PORT_ARCS_TABLE=$$@ $$(PINNED) sta -no_init -exit scripts/port_arcs.tcl > $(3)/port_arcs_$$*.log 2>&1 \
		|| { rm -f $$@; tail -5 $(3)/port_arcs_$$*.log; echo "port arcs: FAIL, $$* did not finish"; exit 1; }

# the netlist, parasitics, constraints and Liberty of the views, read alone in a
# fresh timer session for each mode and corner, and held to sign-off's figures,
# and every port arc of each timing view held to the flat timing of its corner
$(1)check-views: $(3)/$(VIEW_CELL).v $(3)/$(VIEW_CELL).spef $(foreach view,$(VIEW_SDCS),$(3)/$(VIEW_CELL)_$(view).sdc) \
		$(foreach corner,$(VIEW_CORNERS),$(3)/$(VIEW_CELL)_$(corner).lib $(3)/port_arcs_$(corner).tsv)
	@status=0; ( $$(call read_views,$(3),$(4),$(2)/6_final.def) ) || status=1; \
	for corner in $(VIEW_CORNERS); do \
		$$(call compare_arcs,$$$$corner,$(3)/$(VIEW_CELL)_$$$$corner.lib,$(3)/port_arcs_$$$$corner.tsv) || status=1; \
	done; exit $$$$status
endef

# The port arcs of a timing view and the flat timing of the same corner read
# the same netlist, extraction, cell views and constraints. They differ only by
# the view's five decimals and its linear load table, read at the port's own
# load, which together came to at most 0.001 ps on release 1.1 at every corner.
# The tolerance is half the 1.0 ps that the read-back of the worst slacks
# allows, so that a wrong arc cannot hide in that margin at the top.
VIEW_CORNERS = ss tt ff
PORT_ARC_TOLERANCE = 0.5
# $(call compare_arcs,corner,Liberty,flat timing)
compare_arcs = python3 scripts/compare_port_arcs.py --corner $(1) --cell $(VIEW_CELL) --tolerance $(PORT_ARC_TOLERANCE) $(2) $(3)

VIEWS = $(BUILD)/views
$(eval $(call layout_views,,$(BUILD),$(VIEWS),$(SIGNOFF_RUN),$(BUILD),$(SIGNOFF_RUN)))
$(VIEWS)/$(VIEW_CELL)_vt_leakage.rst: $(BUILD)/5_1_eco.def

# The views check must fail on constraints without port budgets, on sign-off
# runs that are partial or of another layout, on views of another cell, on
# shift constraints whose budgets were measured with the scan enable held at
# the port, and on the flow's own SPEF. The last two run last and both run.
# Until release 1.4 the check held only the worst slacks to sign-off's, and on
# release 1.4's layout neither of them moved those by 1 ps (the flow's setup at
# SS lay 0.4 ps from sign-off's, and the held port moved no worst slack), so
# both passed it. The check now holds every endpoint's worst slack to
# sign-off's list of them, and fails on both: the flow's SPEF moves 15,643
# setup and 13,721 hold endpoints of release 1.4 by more than 1 ps, the held
# port 1,267 and 1,201.
# $(call expect_views_failure,case,description,views,sign-off run,expected line[,mode])
expect_views_failure = VIEWS=$(3) VIEW_MODE=$(or $(6),func) VIEW_CORNER=ss VIEW_SIGNOFF=$(4) VIEW_LAYOUT=$(BUILD)/6_final.def \
	$(PINNED) sta -no_init -exit scripts/read_views.tcl > $(3)/read_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -e '$(5)' $(3)/read_$(1).log; then echo "views check fails on $(2) as expected"; \
	else echo "views check did not fail on $(2) as expected (exit $$status, $(3)/read_$(1).log)"; exit 1; fi
NO_BUDGETS_FAILURE = ^views: FAIL, .* unconstrained endpoints [1-9]
FLOW_SPEF_FAILURE = ^views: FAIL, func at ss, .* endpoints over [0-9.]* ps from sign-off.s: setup [1-9][0-9]*, hold [1-9]
SHIFT_PORT_FAILURE = ^views: FAIL, shift at ss, .* endpoints over [0-9.]* ps from sign-off.s: setup [0-9]*, hold [1-9]
PARTIAL_RUN_FAILURE = ^views: FAIL, .* is not of a full sign-off run
OTHER_LAYOUT_FAILURE = ^views: FAIL, .* is not of $(BUILD)/6_final.def as it is now
OTHER_NAMES_FAILURE = ^views: FAIL, func at ss, netlist modules $(VIEW_CELL)_other, SPEF design $(VIEW_CELL)_other and SDC design $(VIEW_CELL)_other, where the views name $(VIEW_CELL)$$

# The port arc comparison must fail on the SS view with the rising setup arc of
# s_proj_tdata[5] moved by 2 ps, on the TT view read against SS timing, and on
# an SS view of another cell.
# $(call expect_arcs_failure,case,description,Liberty,expected line)
expect_arcs_failure = $(call compare_arcs,ss,$(3),$(VIEWS)/port_arcs_ss.tsv) > $(BUILD)/views_bad/arcs_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -e '$(4)' $(BUILD)/views_bad/arcs_$(1).log; then echo "port arc check fails on $(2) as expected"; \
	else echo "port arc check did not fail on $(2) as expected (exit $$status, $(BUILD)/views_bad/arcs_$(1).log)"; exit 1; fi
SHIFTED_ARC_FAILURE = ^    s_proj_tdata\[5\] setup rise to clk .* (+2.00)
OTHER_CORNER_FAILURE = ^port arcs: FAIL, ss, .*$(VIEW_CELL)_tt.lib.* [0-9]* apart
OTHER_CELL_FAILURE = ^port arcs: FAIL, ss, .* holds cell $(VIEW_CELL)_other of library $(VIEW_CELL)_other_SS, where the views name $(VIEW_CELL)

.PHONY: test-check-views
test-check-views: $(VIEWS)/$(VIEW_CELL).v $(VIEWS)/$(VIEW_CELL).spef $(VIEWS)/$(VIEW_CELL)_func_ss.sdc $(BUILD)/6_final.spef $(VIEWS)/parasitics/SS.spef \
		$(VIEWS)/$(VIEW_CELL)_ss.lib $(VIEWS)/$(VIEW_CELL)_tt.lib $(VIEWS)/port_arcs_ss.tsv
	@mkdir -p $(BUILD)/views_bad $(BUILD)/views_flow_spef
	@ln -sf $(abspath $(VIEWS)/$(VIEW_CELL).v) $(BUILD)/views_bad/$(VIEW_CELL).v
	@ln -sf $(abspath $(VIEWS)/$(VIEW_CELL).spef) $(BUILD)/views_bad/$(VIEW_CELL).spef
	@cp tests/cases/placed_bad/clocks_only.sdc $(BUILD)/views_bad/$(VIEW_CELL)_func_ss.sdc
	@$(call expect_views_failure,no_budgets,constraints without port budgets,$(BUILD)/views_bad,$(SIGNOFF_RUN),$(NO_BUDGETS_FAILURE))
	@$(call expect_views_failure,partial_run,a partial sign-off run,$(BUILD)/views_bad,tests/cases/signoff_runs/partial,$(PARTIAL_RUN_FAILURE))
	@$(call expect_views_failure,other_layout,a run of another layout,$(BUILD)/views_bad,tests/cases/signoff_runs/other_layout,$(OTHER_LAYOUT_FAILURE))
	@python3 tests/cases/port_arcs_shifted/shift_arc.py $(VIEWS)/$(VIEW_CELL)_ss.lib $(BUILD)/views_bad/$(VIEW_CELL)_ss_shifted.lib 's_proj_tdata[5]' setup_rising 2.0
	@$(call expect_arcs_failure,shifted,a setup arc shifted by 2 ps,$(BUILD)/views_bad/$(VIEW_CELL)_ss_shifted.lib,$(SHIFTED_ARC_FAILURE))
	@$(call expect_arcs_failure,other_corner,the TT view against SS timing,$(VIEWS)/$(VIEW_CELL)_tt.lib,$(OTHER_CORNER_FAILURE))
	@sed 's/^\(library *( *\|  *cell *( *"*\)$(VIEW_CELL)\([_"]\)/\1$(VIEW_CELL)_other\2/' $(VIEWS)/$(VIEW_CELL)_ss.lib \
		> $(BUILD)/views_bad/$(VIEW_CELL)_ss_other_cell.lib
	@$(call expect_arcs_failure,other_cell,an SS view of another cell,$(BUILD)/views_bad/$(VIEW_CELL)_ss_other_cell.lib,$(OTHER_CELL_FAILURE))
	@mkdir -p $(BUILD)/views_other_cell
	@sed 's/^module $(VIEW_CELL) (/module $(VIEW_CELL)_other (/' $(VIEWS)/$(VIEW_CELL).v > $(BUILD)/views_other_cell/$(VIEW_CELL).v
	@sed '/^\*DESIGN /s/"$(VIEW_CELL)"/"$(VIEW_CELL)_other"/' $(VIEWS)/$(VIEW_CELL).spef > $(BUILD)/views_other_cell/$(VIEW_CELL).spef
	@sed 's/^current_design $(VIEW_CELL)$$/current_design $(VIEW_CELL)_other/' $(VIEWS)/$(VIEW_CELL)_func_ss.sdc > $(BUILD)/views_other_cell/$(VIEW_CELL)_func_ss.sdc
	@$(call expect_views_failure,other_cell,views of another cell,$(BUILD)/views_other_cell,$(SIGNOFF_RUN),$(OTHER_NAMES_FAILURE))
	@mkdir -p $(BUILD)/views_shift_port
	@ln -sf $(abspath $(VIEWS)/$(VIEW_CELL).v) $(BUILD)/views_shift_port/$(VIEW_CELL).v
	@ln -sf $(abspath $(VIEWS)/$(VIEW_CELL).spef) $(BUILD)/views_shift_port/$(VIEW_CELL).spef
	@CHECK_DESIGN=$(BUILD)/6_final.def CHECK_SPEF=$(VIEWS)/parasitics VIEW_MODE=shift VIEW_CORNER=ss VIEW_SHIFT_BUDGETS=port \
		VIEW_SDC=$(BUILD)/views_shift_port/$(VIEW_CELL)_shift_ss.sdc $(VIEW_SESSION) flow/views_sdc.tcl \
		> $(BUILD)/views_shift_port/sdc.log 2>&1 || { tail -20 $(BUILD)/views_shift_port/sdc.log; exit 1; }
	@ln -sf $(abspath $(VIEWS)/$(VIEW_CELL).v) $(BUILD)/views_flow_spef/$(VIEW_CELL).v
	@$(call view_spef,$(BUILD)/6_final.spef,$(BUILD)/views_flow_spef/$(VIEW_CELL).spef)
	@ln -sf $(abspath $(VIEWS)/$(VIEW_CELL)_func_ss.sdc) $(BUILD)/views_flow_spef/$(VIEW_CELL)_func_ss.sdc
	@status=0; \
	( $(call expect_views_failure,shift_port,shift budgets measured with the port held,$(BUILD)/views_shift_port,$(SIGNOFF_RUN),$(SHIFT_PORT_FAILURE),shift) ) || status=1; \
	( $(call expect_views_failure,flow_spef,the flow's SPEF,$(BUILD)/views_flow_spef,$(SIGNOFF_RUN),$(FLOW_SPEF_FAILURE)) ) || status=1; \
	exit $$status

# The abstract check must pass on the abstract written from a small good
# layout, and fail on the abstract that obstructs the whole outline, on one that
# leaves an M8 strap across the keep-out unobstructed, on the abstract of a
# layout with a signal wire inside the keep-out, on two abstracts with a shape
# past the outline, an obstruction and a supply pin, and on the good abstract
# under another cell name.
ABSTRACT_CASE = tests/cases/abstract_bad
ABSTRACT_TEST = $(BUILD)/abstract_test
# $(call expect_abstract,case,description,layout,abstract,exit status,expected line)
expect_abstract = CHECK_DESIGN=$(3) CHECK_LEF=$(4) $(VIEW_SESSION) scripts/check_abstract.tcl > $(ABSTRACT_TEST)/$(1).log 2>&1; \
	status=$$?; if [ $$status -eq $(5) ] && grep -q -e '$(6)' $(ABSTRACT_TEST)/$(1).log; then echo "abstract check on $(2): exit $$status as expected"; \
	else echo "abstract check on $(2): exit $$status, not as expected ($(ABSTRACT_TEST)/$(1).log)"; exit 1; fi

.PHONY: test-check-abstract
test-check-abstract:
	@mkdir -p $(ABSTRACT_TEST)
	@for layout in layout layout_wire; do \
		CHECK_DESIGN=$(ABSTRACT_CASE)/$$layout.def VIEW_LEF=$(ABSTRACT_TEST)/$$layout.lef $(VIEW_SESSION) flow/abstract.tcl \
			> $(ABSTRACT_TEST)/write_$$layout.log 2>&1 || { tail -5 $(ABSTRACT_TEST)/write_$$layout.log; exit 1; }; \
	done
	@$(call expect_abstract,good,the small layout's abstract,$(ABSTRACT_CASE)/layout.def,$(ABSTRACT_TEST)/layout.lef,0,^abstract: PASS)
	@$(call expect_abstract,obstructed,an abstract that obstructs the keep-out,$(ABSTRACT_CASE)/layout.def,$(ABSTRACT_CASE)/keepout_obstructed.lef,1,keep-out obstructed on M1 by 35.000 25.000 60.000 50.000)
	@$(call expect_abstract,strap_open,an abstract that leaves an M8 strap open,$(ABSTRACT_CASE)/layout.def,$(ABSTRACT_CASE)/strap_open.lef,1,VDD strap on M8 at 35.000 39.200 60.000 40.800 left unobstructed on M8)
	@$(call expect_abstract,wire,a layout with a wire inside the keep-out,$(ABSTRACT_CASE)/layout_wire.def,$(ABSTRACT_TEST)/layout_wire.lef,1,between wire on M3 at .* left unobstructed on M3)
	@$(call expect_abstract,overhang,an obstruction past the south edge,$(ABSTRACT_CASE)/layout.def,$(ABSTRACT_CASE)/overhang.lef,1,obstruction on M1 at 0.000 -0.023 60.000 25.000 lies 0.023 um past the south edge$$)
	@$(call expect_abstract,pin_overhang,a supply pin past the south and north edges,$(ABSTRACT_CASE)/layout.def,$(ABSTRACT_CASE)/pin_overhang.lef,1,pin VSS on M9 at 9.200 -0.009 10.800 50.009 lies 0.009 um past the south edge and 0.009 um past the north edge)
	@sed 's/ $(VIEW_CELL)\b/ $(VIEW_CELL)_other/' $(ABSTRACT_TEST)/layout.lef > $(ABSTRACT_TEST)/other_cell.lef
	@$(call expect_abstract,other_cell,the abstract of another cell,$(ABSTRACT_CASE)/layout.def,$(ABSTRACT_TEST)/other_cell.lef,1,macro $(VIEW_CELL)_other of GDS cell $(VIEW_CELL)_other$(comma) where the views name $(VIEW_CELL)$$)
