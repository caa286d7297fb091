# the final layout unless CHECK_DESIGN is given
SPARES_DESIGN = $(if $(filter command line environment,$(origin CHECK_DESIGN)),$(CHECK_DESIGN),$(BUILD)/6_final.def)
SPARES_CHECKS ?= $(CHECKS)/spares
SPARES_BAD = tests/cases/spares_bad

.PHONY: check-spares test-check-spares test-check-spares-used

# SPARES_USED names the ECO patch of a layout whose spares are partly in use
check-spares:
	@$(call openroad_check,scripts/check_spares.tcl,$(SPARES_DESIGN),$(SPARES_CHECKS)/$(basename $(notdir $(SPARES_DESIGN))).log,SPARES_USED=$(SPARES_USED))

# Each bad layout is written from the checked one. The check must exit 1 on it
# with every line that expected.txt gives for it.
test-check-spares:
	@mkdir -p $(SPARES_CHECKS)/test
	@SPARES_DESIGN=$(SPARES_DESIGN) SPARES_FOLDER=$(SPARES_CHECKS)/test $(OPENROAD_CHECK) $(SPARES_BAD)/bad_layouts.tcl \
		> $(SPARES_CHECKS)/test/bad_layouts.log 2>&1 || { grep -v '^\[' $(SPARES_CHECKS)/test/bad_layouts.log | tail -5; exit 1; }
	@failed=0; \
	for layout in $$(cut -d ' ' -f 1 $(SPARES_BAD)/expected.txt | sort -u); do \
		log=$(SPARES_CHECKS)/test/$$layout.log; \
		CHECK_DESIGN=$(SPARES_CHECKS)/test/$$layout.def $(OPENROAD_CHECK) scripts/check_spares.tcl > $$log 2>&1; status=$$?; \
		missing=0; \
		while read -r name line; do \
			[ "$$name" = "$$layout" ] || continue; \
			awk -v want="$$line" 'index($$0, want) == 1 { found = 1 } END { exit !found }' $$log \
				|| { echo "$$layout: missing '$$line'"; missing=1; }; \
		done < $(SPARES_BAD)/expected.txt; \
		if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then echo "spare check fails on $$layout.def as expected"; \
		else echo "spare check did not fail as expected on $$layout.def (exit $$status, $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# on a layout after the ECO, the check must fail when it is not told which
# spares the patch took
test-check-spares-used:
	@log=$(SPARES_CHECKS)/unlisted.log; mkdir -p $(SPARES_CHECKS); \
	SPARES_USED= CHECK_DESIGN=$(SPARES_DESIGN) $(OPENROAD_CHECK) scripts/check_spares.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^spares: FAIL, ties: ' $$log && grep -q '^spares: FAIL, loads: ' $$log; then \
		echo "spare check fails on $(SPARES_DESIGN) without the ECO patch as expected"; \
	else echo "spare check did not fail as expected on $(SPARES_DESIGN) without the ECO patch (exit $$status, $$log)"; exit 1; fi
