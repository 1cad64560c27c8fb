# Proof that the lane's candidate qualification leaves its outputs unchanged

.PHONY: check-lane-power-proof test-lane-power-proof

LANE_POWER_PROOF = $(OWN_DIR)/lane_power_proof
LANE_POWER_MUTANTS := candidate_stuck_high clears_stuck_high macro_gate_enable_stuck read_gate_enable_open \
    product_gate_enable_run ram_read_access_stuck candidate_3_not_reset access_clock_stuck stored_clear_dropped
LANE_POWER_STRICT := threshold_write_dropped write_next_dropped clears_threshold_plus_one
lane_power_proof = $(PYTHON) scripts/checks/lane_power_proof.py $(1) --out $(2)

# SBY runs the base case and the induction on a solver each, so two proofs
# side by side keep to four solvers.
LANE_POWER_JOBS ?= 2

# The lane against release 1.1's, then each mutant that changes only power
check-lane-power-proof:
	rm -rf $(LANE_POWER_PROOF)
	mkdir -p $(LANE_POWER_PROOF)
	status=0; printf '%s\n' lane $(LANE_POWER_MUTANTS) | xargs -P $(LANE_POWER_JOBS) -I {} sh -c \
	    'mutant={}; [ $$mutant = lane ] && mutant=; $(call lane_power_proof,$$mutant,$(LANE_POWER_PROOF)/{}) \
	    > $(LANE_POWER_PROOF)/{}.log 2>&1' || status=1; \
	cat $(foreach proof,lane $(LANE_POWER_MUTANTS),$(LANE_POWER_PROOF)/$(proof).log); exit $$status

# A lane whose qualification is too strict must fail on the candidate terms
# of the invariant and leave a trace. A start that keeps both the stored
# values and the hold-off must fail from reset, at a depth that reaches the
# start, and a time-out or a missing solver must fail too.
LANE_POWER_TEST = $(OWN_DIR)/lane_power_proof_test
test-lane-power-proof:
	rm -rf $(LANE_POWER_TEST)
	mkdir -p $(LANE_POWER_TEST)
	printf '%s\n' $(LANE_POWER_STRICT) | xargs -P $(LANE_POWER_JOBS) -I {} sh -c \
	    '! $(call lane_power_proof,{},$(LANE_POWER_TEST)/{}) > $(LANE_POWER_TEST)/{}.log 2>&1'
	cat $(foreach mutant,$(LANE_POWER_STRICT),$(LANE_POWER_TEST)/$(mutant).log)
	for mutant in $(LANE_POWER_STRICT); do \
	    grep -qE "^FAIL lane power proof $$mutant \(expected to fail\): (FAIL|UNKNOWN) .* assert failed .*qualifies_" \
	        $(LANE_POWER_TEST)/$$mutant.log || exit 1; \
	    ls $(LANE_POWER_TEST)/$$mutant/proof/engine_0/trace*.vcd > /dev/null || exit 1; done
	! $(call lane_power_proof,stored_clear_dropped_no_holdoff,$(LANE_POWER_TEST)/no_holdoff) --depth 12 \
	    > $(LANE_POWER_TEST)/no_holdoff.log 2>&1
	cat $(LANE_POWER_TEST)/no_holdoff.log
	grep -qE "^FAIL lane power proof stored_clear_dropped_no_holdoff \(expected to fail\): FAIL .* assert failed in step [0-9]+ from reset" \
	    $(LANE_POWER_TEST)/no_holdoff.log
	ls $(LANE_POWER_TEST)/no_holdoff/proof/engine_0/trace.vcd > /dev/null
	! $(call lane_power_proof,,$(LANE_POWER_TEST)/timeout) --timeout 5 > $(LANE_POWER_TEST)/timeout.log 2>&1
	grep -E '^FAIL lane power proof: TIMEOUT' $(LANE_POWER_TEST)/timeout.log
	! $(call lane_power_proof,,$(LANE_POWER_TEST)/no_solver) --solver none > $(LANE_POWER_TEST)/no_solver.log 2>&1
	grep -E '^FAIL lane power proof: ERROR' $(LANE_POWER_TEST)/no_solver.log
	@echo "lane power proof: every too strict lane failed on a candidate term with an induction trace, the start without hold-off failed from reset with a trace, and the time-out and the missing solver failed"
