# Metal-only ECO on the release layout. The release folder is only read and
# none of its stage rules is named here, so that no stage of the release runs
# again. ECO_NAME names the change in eco/; the rehearsal changes no function.
ECO_NAME ?= rehearsal
ECO_RELEASE ?= $(BUILD)
ECO_BUILD ?= $(BUILD)_$(ECO_NAME)
ECO_FUNCTION = eco/$(ECO_NAME)/function.patch
ECO_GATES = eco/$(ECO_NAME)/gates.txt
ECO_PATCH ?= $(ECO_BUILD)/$(ECO_NAME).eco
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_VIEWS = $(ECO_BUILD)/views
ECO_RUN = $(SIGNOFF_OUT)/$(OUTLINE_NAME)-$(ECO_NAME)
ECO_OUTPUTS = $(foreach suffix,odb def v spef,$(ECO_BUILD)/6_final.$(suffix))

# The patched copy of the source lies outside build/, because the sign-off
# command leaves the SRAM models out of a design whose RTL it reaches through a
# link, and build/ is one on the development machines.
ECO_SOURCE = patched/$(ECO_NAME)
ECO_SOURCE_FOLDERS = rtl tb model tests scripts
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

ifeq ($(abspath $(ECO_BUILD)),$(abspath $(ECO_RELEASE)))
$(error ECO_BUILD must differ from the release folder $(ECO_RELEASE))
endif

.PHONY: eco-source eco-synth eco-cells eco-map eco-metal eco-check-xprop eco-function eco-lef eco-taps eco-picture test-eco-refusals
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_SYNTH)/1_synth.v
eco-map: $(ECO_PATCH)
eco-metal: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds

# the copy follows the content of the release source and the patch
$(ECO_BUILD)/stamps/source.sha256: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCE_FOLDERS) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum; \
		sha256sum design.json $(wildcard $(ECO_FUNCTION)) scripts/patched_design.py; } > $@.new \
		|| { rm -f $@.new; echo "eco: missing source"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source.sha256
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_FOLDERS) design.json $(ECO_SOURCE)/
	[ ! -f $(ECO_FUNCTION) ] || patch -s -p1 -d $(ECO_SOURCE) < $(ECO_FUNCTION) || { rm -rf $(ECO_SOURCE); exit 1; }
	python3 scripts/patched_design.py $(ECO_SOURCE)

# the patched RTL, synthesized with the release's script and settings, is the
# reference for equivalence
$(ECO_SYNTH)/1_synth.v: $(ECO_SOURCE)/design.json $(call hashes,$(SDC_FILES) tools/synth.tcl tools/tools.mk)
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(TOP),$(ECO_RTL),constraints/flow.sdc,$(ECO_SYNTH))

eco-cells: $(ECO_SYNTH)/1_synth.v
	@python3 scripts/eco_cells.py $(ECO_RELEASE)/1_synth_results.txt $(ECO_SYNTH)/1_synth_results.txt \
		$(ECO_RELEASE)/1_synth_registers.tsv $(ECO_SYNTH)/1_synth_registers.tsv | tee $(ECO_SYNTH)/cells.txt

# the release's layout is hashed here and is no prerequisite, since naming it
# would bring in the release's own stage rules
$(ECO_BUILD)/stamps/release.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RELEASE)/6_final.odb $(ECO_RELEASE)/6_final.def $(ECO_RELEASE)/6_final.spef > $@.new \
		|| { rm -f $@.new; echo "eco: no release layout in $(ECO_RELEASE)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the gates of the change, each on the nearest free spare of its kind
$(ECO_PATCH) $(ECO_BUILD)/mapping.rst &: $(ECO_GATES) scripts/eco_map.py flow/settings.tcl $(ECO_BUILD)/stamps/release.sha256
	python3 scripts/eco_map.py $(ECO_GATES) $(ECO_RELEASE)/6_final.def flow/settings.tcl $(ECO_PATCH) $(ECO_BUILD)/mapping.rst

$(ECO_BUILD)/stamps/inputs.sha256: $(ECO_PATCH) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BUILD)/stamps/release.sha256 $(ECO_PATCH) flow/eco_metal.tcl flow/settings.tcl $(OUTLINE_SETTINGS) \
		$(CORNER_FILES) $(SDC_FILES) > $@.new || { rm -f $@.new; echo "eco: missing inputs"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a refused patch or a failed stage leaves no database behind
$(ECO_OUTPUTS) &: $(ECO_BUILD)/stamps/inputs.sha256
	@rm -f $(ECO_OUTPUTS)
	FLOW_BUILD=$(ECO_BUILD) ECO_START=$(ECO_RELEASE)/6_final.odb ECO_PATCH=$(ECO_PATCH) \
		$(call layout_stage,flow/eco_metal.tcl,$(ECO_BUILD)/6_eco.log) || { rm -f $(ECO_OUTPUTS); exit 1; }

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ STREAM_TOP=$(TOP) STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		STREAM_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
		STREAM_CELLS="$(CELL_GDS)" STREAM_EMPTY='fakeram.*' \
		$(PYTHON_EXE) flow/stream_gds.py > $(ECO_BUILD)/6_final_gds.log 2>&1 || (tail -20 $(ECO_BUILD)/6_final_gds.log; exit 1)

# hand-off views of the variant, written as the release writes its own from
# the variant's sign-off run. The report's database before recovery is the
# release's, with the activity of the release's run.
$(eval $(call layout_views,eco-,$(ECO_BUILD),$(ECO_VIEWS),$(ECO_RUN),$(ECO_RELEASE),$(SIGNOFF_RUN)))

# the abstract is the release's, byte for byte
eco-lef: $(ECO_VIEWS)/$(VIEW_CELL).lef
	@cmp $(VIEWS)/$(VIEW_CELL).lef $(ECO_VIEWS)/$(VIEW_CELL).lef && echo "abstract: PASS, $(ECO_VIEWS)/$(VIEW_CELL).lef equals $(VIEWS)/$(VIEW_CELL).lef" \
		|| { echo "abstract: FAIL, $(ECO_VIEWS)/$(VIEW_CELL).lef differs from $(VIEWS)/$(VIEW_CELL).lef"; exit 1; }

# the four-state reset check on the patched RTL, with its bench
eco-check-xprop: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && SIMULATE='$(SIMULATE)' scripts/xprop_reset rtl $(abspath $(ECO_BUILD))/checks/xprop

# every patch in tests/cases/eco_refused is run on the variant, where the
# change's spares are in use, and must be refused with the reason on its
# 'expect:' line. A net name after @spare: stands for the spare that the
# mapping gave to that net.
ECO_REFUSED = $(sort $(wildcard tests/cases/eco_refused/*.eco))
test-eco-refusals: $(ECO_BUILD)/6_final.odb
	@[ -n "$(ECO_REFUSED)" ] || { echo "eco refusals: no cases in tests/cases/eco_refused"; exit 1; }
	@status=0; for case in $(ECO_REFUSED); do \
		name=$$(basename $$case .eco); folder=$(ECO_BUILD)/refused/$$name; mkdir -p $$folder; patch=$$folder/$$name.eco; \
		python3 scripts/eco_refusal.py $$case $(ECO_BUILD)/mapping.rst $$patch || { status=1; continue; }; \
		expected=$$(sed -n 's/^# expect: //p' $$patch); \
		FLOW_BUILD=$$folder ECO_START=$(ECO_BUILD)/6_final.odb ECO_PATCH=$$patch FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl \
			$(PINNED) $(PNR_TOOL) -exit flow/eco_metal.tcl > $$folder/6_eco.log 2>&1; result=$$?; \
		if [ -n "$$expected" ] && [ $$result -eq 1 ] && grep -qF -- "$$expected" $$folder/6_eco.log \
				&& [ ! -e $$folder/6_final.odb ]; then \
			echo "$$name: refused as expected"; \
		else \
			echo "$$name: not refused as expected (exit $$result, $$folder/6_eco.log)"; status=1; \
		fi; \
	done; exit $$status

# each tapped net's setup slack at SS before and after, on sign-off's
# extraction of each layout, with the estimate that chose the taps
TAPS = $(ECO_BUILD)/taps
eco-taps: $(ECO_PATCH) $(VIEWS)/parasitics/SS.spef $(ECO_VIEWS)/parasitics/SS.spef
	@mkdir -p $(TAPS)
	TAPS_STAGE=before TAPS_OUT=$(TAPS)/before.tsv TAPS_PATCH=$(ECO_PATCH) CHECK_DESIGN=$(ECO_RELEASE)/6_final.def \
		CHECK_SPEF=$(VIEWS)/parasitics/SS.spef $(OPENROAD_CHECK) scripts/eco_taps.tcl > $(TAPS)/before.log 2>&1 \
		|| { tail -5 $(TAPS)/before.log; exit 1; }
	TAPS_STAGE=after TAPS_OUT=$(TAPS)/after.tsv TAPS_PATCH=$(ECO_PATCH) CHECK_DESIGN=$(ECO_BUILD)/6_final.def \
		CHECK_SPEF=$(ECO_VIEWS)/parasitics/SS.spef $(OPENROAD_CHECK) scripts/eco_taps.tcl > $(TAPS)/after.log 2>&1 \
		|| { tail -5 $(TAPS)/after.log; exit 1; }
	python3 scripts/eco_taps_table.py $(TAPS)/before.tsv $(TAPS)/after.tsv $(TAPS)/taps.rst

# the patched RTL and its bench, as sign-off runs them, for a change of
# function with a configuration of its own
eco-function: $(ECO_SOURCE)/design.json
	signoff run signoff/$(TOP)-$(ECO_NAME).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(ECO_NAME)-function

# the routed variant with the change's new nets highlighted
eco-picture: $(ECO_BUILD)/layout.png
$(ECO_BUILD)/layout.png: $(ECO_BUILD)/6_final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 PICTURE_NETS='$(ECO_NAME)_*' QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1
