# metal-only ECO into a folder of its own. The release folder is only read and
# none of its stage rules is named here, so that no stage of the release runs
# again.
ECO_RELEASE ?= build/$(TOP)
ECO_BUILD ?= build/$(TOP)_eco
ECO_PATCH ?= eco/rehearsal.eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_OUTPUTS = $(foreach suffix,odb def v spef,$(ECO_BUILD)/6_final.$(suffix))

ifeq ($(abspath $(ECO_BUILD)),$(abspath $(ECO_RELEASE)))
$(error ECO_BUILD must differ from the release folder $(ECO_RELEASE))
endif

.PHONY: eco-metal test-eco-refusals
eco-metal: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds

# the release's files are hashed in the recipe and are no prerequisites, since
# naming them would bring in the release's own stage rules
ECO_INPUTS = $(ECO_RELEASE)/6_final.odb $(ECO_RELEASE)/6_final.spef $(ECO_PATCH) flow/eco_metal.tcl \
	$(CORNER_FILES) $(SDC_FILES)

$(ECO_BUILD)/stamps/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new || { rm -f $@.new; echo "eco: missing inputs"; exit 1; }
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
$(eval $(call layout_views,eco-,$(ECO_BUILD),$(ECO_VIEWS),$(SIGNOFF_OUT)/$(TOP)-eco,$(ECO_RELEASE),$(SIGNOFF_OUT)/$(TOP)))

# every patch in tests/cases/eco_refused is run on the variant, where the rehearsal's spares
# are in use, and must be refused with the reason on its 'expect:' line
ECO_REFUSED = $(sort $(wildcard tests/cases/eco_refused/*.eco))
test-eco-refusals: $(ECO_BUILD)/6_final.odb
	@[ -n "$(ECO_REFUSED)" ] || { echo "eco refusals: no cases in tests/cases/eco_refused"; exit 1; }
	@status=0; for patch in $(ECO_REFUSED); do \
		name=$$(basename $$patch .eco); folder=$(ECO_BUILD)/refused/$$name; mkdir -p $$folder; \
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
