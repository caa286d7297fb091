.PHONY: check-accum-phase test-accum-phase

ACCUM_PHASE_OUT ?= build/checks/accum_phase
ACCUM_PHASE_CASES = tests/cases/mutant_equiv

# tag_phase, while tag_valid is 0, proved to leave the accumulator's outputs and
# state as they are (tests/cases/mutant_equiv)
check-accum-phase:
	@scripts/accum_phase_equiv.sh $(ACCUM_PHASE_OUT)/rtl

# the proof must fail, with a trace, on an input stage that loads the phase on
# the free clock
ACCUM_PHASE_BAD = bad_accum_phase_load
ACCUM_PHASE_FAILURE = ^accum phase equivalence: FAIL, $(ACCUM_PHASE_BAD): the prover says FAIL (exit 2), trace

test-accum-phase:
	@mkdir -p $(ACCUM_PHASE_OUT)
	@scripts/accum_phase_equiv.sh $(ACCUM_PHASE_OUT)/$(ACCUM_PHASE_BAD) $(ACCUM_PHASE_CASES)/$(ACCUM_PHASE_BAD).sed \
		> $(ACCUM_PHASE_OUT)/$(ACCUM_PHASE_BAD).out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(ACCUM_PHASE_FAILURE)' $(ACCUM_PHASE_OUT)/$(ACCUM_PHASE_BAD).out; then \
		echo "accumulator phase proof with $(ACCUM_PHASE_BAD).sed: fails as expected"; \
	else \
		echo "accumulator phase proof with $(ACCUM_PHASE_BAD).sed: did not fail as expected (exit $$status, $(ACCUM_PHASE_OUT)/$(ACCUM_PHASE_BAD).out)"; \
		tail -3 $(ACCUM_PHASE_OUT)/$(ACCUM_PHASE_BAD).out; exit 1; \
	fi
