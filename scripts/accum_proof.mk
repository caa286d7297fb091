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

.PHONY: check-mutant23-equiv test-mutant23-equiv

MUTANT23_OUT ?= build/checks/mutant_equiv

# the surviving mutant 23 of sign-off's mutant group, proved to leave the
# accumulator's outputs as the RTL gives them (tests/cases/mutant_equiv)
check-mutant23-equiv:
	@scripts/accum_mutant_equiv.sh $(ACCUM_PHASE_CASES)/survivor_23.sed $(MUTANT23_OUT)/survivor_23

# the proof must fail, with a trace, on the same comparison stuck at 0
MUTANT23_BAD = bad_phase1_stuck0
MUTANT23_FAILURE = ^accum mutant equivalence: FAIL, $(MUTANT23_BAD): the prover says FAIL (exit 2), trace

test-mutant23-equiv:
	@mkdir -p $(MUTANT23_OUT)
	@scripts/accum_mutant_equiv.sh $(ACCUM_PHASE_CASES)/$(MUTANT23_BAD).sed $(MUTANT23_OUT)/$(MUTANT23_BAD) \
		> $(MUTANT23_OUT)/$(MUTANT23_BAD).out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(MUTANT23_FAILURE)' $(MUTANT23_OUT)/$(MUTANT23_BAD).out; then \
		echo "mutant 23 proof with $(MUTANT23_BAD).sed: fails as expected"; \
	else \
		echo "mutant 23 proof with $(MUTANT23_BAD).sed: did not fail as expected (exit $$status, $(MUTANT23_OUT)/$(MUTANT23_BAD).out)"; \
		tail -3 $(MUTANT23_OUT)/$(MUTANT23_BAD).out; exit 1; \
	fi
