# The checker refuses a path through a link and inputs in its working folder, so
# it runs in the physical folder with its inputs in in/ below it.
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600
EQUIV_SYNTH = $(BUILD)/equiv_synth
EQUIV_PLACE = $(BUILD)/equiv_place
EQUIV_BAD = $(BUILD)/equiv_bad

NLDM = $(PLATFORM_DIR)/lib/NLDM
REFERENCE_LIBS = $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(NLDM)/asap7sc7p5t_$(group).lib.gz)) \
	$(foreach vt,LVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(REFERENCE_LIBS)
comma = ,
quoted_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))]

# $(call write_placed_netlist,folder)
write_placed_netlist = NETLIST_DEF=$(BUILD)/3_place.def NETLIST_OUT=$(1)/3_place.v $(PINNED) $(PNR_TOOL) -exit scripts/write_netlist.tcl \
	> $(1)/write_netlist.log 2>&1 || (tail -20 $(1)/write_netlist.log; exit 1)

# The reference holds x where the RTL reads past the end of a vector or leaves a
# case arm open. The netlist may take any value there, so the golden's x is a
# don't-care; under golden_x: free the search never closes. No reset is named, so
# the proof holds from any power-up of the netlist.
# $(call equivalence,netlist,folder,expected exit)
define equivalence
	mkdir -p $(2)/in
	$(PINNED) $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(REFERENCE_LIBS)) --remove-port scan_out \
		--findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || (tail $(2)/ref.log; exit 1)
	python3 scripts/strip_port.py $(1) $(2)/in/net.v scan_out
	cp -r $(BUILD)/1_synth_stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: $(call quoted_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml

	cd -P $(2) || exit 1; $(PINNED) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.log | tail -1 | sed 's/.*Verdict/Verdict/'; \
		[ $$status -eq $(3) ] || { echo "equivalence: exit $$status where $(3) was expected, see $(2)/eqcheck.log"; exit 1; }
endef

.PHONY: equiv-synth equiv-place test-equiv equiv-eco

equiv-synth: $(BUILD)/1_synth.v
	@rm -rf $(EQUIV_SYNTH) && mkdir -p $(EQUIV_SYNTH)
	$(call equivalence,$(BUILD)/1_synth.v,$(EQUIV_SYNTH),0)

equiv-place: $(BUILD)/3_place.def
	@rm -rf $(EQUIV_PLACE) && mkdir -p $(EQUIV_PLACE)
	$(call write_placed_netlist,$(EQUIV_PLACE))
	$(call equivalence,$(EQUIV_PLACE)/3_place.v,$(EQUIV_PLACE),0)

# one AND gate of the placed netlist made an OR must give a difference (exit 1)
test-equiv: $(BUILD)/3_place.def
	@rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	$(call write_placed_netlist,$(EQUIV_BAD))
	python3 tests/cases/equiv_bad/change_gate.py $(EQUIV_BAD)/3_place.v $(EQUIV_BAD)/changed.v
	$(call equivalence,$(EQUIV_BAD)/changed.v,$(EQUIV_BAD),1)

# the metal-only ECO's layout against the RTL, for a change that keeps the
# function (the rehearsal)
EQUIV_ECO = $(ECO_BUILD)/equiv
equiv-eco: $(ECO_BUILD)/6_final.def
	@rm -rf $(EQUIV_ECO) && mkdir -p $(EQUIV_ECO)
	NETLIST_DEF=$< NETLIST_OUT=$(EQUIV_ECO)/6_final.v $(PINNED) $(PNR_TOOL) -exit scripts/write_netlist.tcl \
		> $(EQUIV_ECO)/write_netlist.log 2>&1 || (tail -20 $(EQUIV_ECO)/write_netlist.log; exit 1)
	$(call equivalence,$(EQUIV_ECO)/6_final.v,$(EQUIV_ECO),0)
