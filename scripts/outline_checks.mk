GDS_OUTLINE = $(PYTHON_EXE) scripts/check_gds_outline.py --top $(TOP) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp
GDS_OUTLINE_TEST = $(BUILD)/gds_outline_test
GDS_OUTLINE_CASE = tests/cases/gds_outline_bad

# the full outline's layout, built from the main line, whose rails and cells in the
# edge rows reach past the south and north edges
RELEASE_LAYOUT ?= build/bp_slice

.PHONY: check-gds-outline test-check-gds-outline

check-gds-outline: $(BUILD)/6_final.gds $(BUILD)/6_final.def
	@$(GDS_OUTLINE) $(BUILD)/6_final.gds $(BUILD)/6_final.def > $(BUILD)/check_gds_outline.log 2>&1; status=$$?; \
	cat $(BUILD)/check_gds_outline.log; exit $$status

# The check must pass on a small layout of the kit's cells in flipped rows, and
# fail on the same layout with one pin of a cell moved past the east edge, on a
# DEF without DIEAREA and on release 1.4, whose straps, rails, vias and cells
# reach past the south and north edges.
# $(call expect_gds_outline,case,description,gds,def,exit status,expected line[,expected line])
expect_gds_outline = $(GDS_OUTLINE) $(3) $(4) > $(GDS_OUTLINE_TEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq $(5) ] && grep -q -e '$(6)' $(GDS_OUTLINE_TEST)/$(1).log && grep -q -e '$(7)' $(GDS_OUTLINE_TEST)/$(1).log; then \
		echo "gds outline check on $(2): exit $$status as expected"; \
	else echo "gds outline check on $(2): exit $$status, not as expected ($(GDS_OUTLINE_TEST)/$(1).log)"; \
		tail -3 $(GDS_OUTLINE_TEST)/$(1).log; exit 1; fi
SMALL_PASS = ^gds outline: PASS, no shape of [0-9]* layers in $(TOP) lies past the outline 0.000 0.000 4.320 1.620 um
SMALL_EAST_FAILURE = ^gds outline: FAIL, 1 shape on 1 layer past the outline 0.000 0.000 4.320 1.620 um: 0.036 um past the east edge on M1 drawing (19/0)$$
SMALL_EAST_EXAMPLE = ^    e.g. shape on M1 drawing (19/0) at 4.306 0.297 4.356 0.513 in INVx1_ASAP7_75t_R, 0.036 um past$$
NO_DIEAREA_FAILURE = ^gds outline: FAIL, no DIEAREA in $(GDS_OUTLINE_TEST)/no_diearea.def$$
RELEASE_FAILURE = ^gds outline: FAIL, [0-9]* shapes on [0-9]* layers past the outline 0.000 0.000 227.448 162.540 um: 0.0[0-9]* um past the south edge on [^,]*, 0.0[0-9]* um past the north edge on [^,]*$$
RELEASE_STRAP = ^    M5 drawing (50/0): [0-9]* shapes, up to 0.023 um$$

test-check-gds-outline:
	@mkdir -p $(GDS_OUTLINE_TEST)
	@$(PYTHON_EXE) $(GDS_OUTLINE_CASE)/make_layouts.py $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(GDS_OUTLINE_TEST) \
		> $(GDS_OUTLINE_TEST)/make_layouts.log 2>&1 || { tail -5 $(GDS_OUTLINE_TEST)/make_layouts.log; exit 1; }
	@$(call expect_gds_outline,good,the small layout,$(GDS_OUTLINE_TEST)/good.gds,$(GDS_OUTLINE_TEST)/layout.def,0,$(SMALL_PASS))
	@$(call expect_gds_outline,east,a cell pin moved past the east edge,$(GDS_OUTLINE_TEST)/east.gds,$(GDS_OUTLINE_TEST)/layout.def,1,$(SMALL_EAST_FAILURE),$(SMALL_EAST_EXAMPLE))
	@$(call expect_gds_outline,no_diearea,a DEF without DIEAREA,$(GDS_OUTLINE_TEST)/good.gds,$(GDS_OUTLINE_TEST)/no_diearea.def,1,$(NO_DIEAREA_FAILURE))
	@$(call expect_gds_outline,release,the full outline,$(RELEASE_LAYOUT)/6_final.gds,$(RELEASE_LAYOUT)/6_final.def,1,$(RELEASE_FAILURE),$(RELEASE_STRAP))

# The static drop at the dense activity, held to release 1.4's dense figures,
# from which the integration notes gave the chip its share of the 3%. The
# check must fail on a run whose VSS drop lies over its bound.
DENSE_DROP_RUN ?= build/signoff/$(patsubst %-1g2,%,$(CONFIG_NAME))-dense
DENSE_DROP_BOUNDS = --bound VDD=1.87 --bound VSS=1.58
.PHONY: check-dense-drop test-check-dense-drop
check-dense-drop:
	@python3 scripts/check_dense_drop.py $(DENSE_DROP_RUN)/report.json $(DENSE_DROP_BOUNDS)

test-check-dense-drop:
	@python3 scripts/check_dense_drop.py tests/cases/dense_drop_bad/report.json $(DENSE_DROP_BOUNDS) > $(CHECKS)/dense_drop_bad.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] && grep -q '^dense drop: FAIL, VSS 1.65% over 1.58%' $(CHECKS)/dense_drop_bad.log; then \
		echo "dense drop check fails on a VSS drop over its bound as expected"; \
	else cat $(CHECKS)/dense_drop_bad.log; echo "dense drop check did not fail as expected (exit $$status)"; exit 1; fi
