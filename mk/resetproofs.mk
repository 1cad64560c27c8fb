# Survivors of the extra mutant draws that no output can see: five lost
# resets and a redundant term of the readout's pop, each proved against the
# original by k-induction from reset. The pop term is proved twice: with
# crossings of three cycles, and with frame starts in any cycles.

.PHONY: check-reset-mutant-proofs test-reset-mutant-proofs

RESET_MUTANT_PROOFS := frame_path_tag_stage1 partition_cfg_addr_q partition_cfg_write_q reg_map_refuse_q \
    fifo_active readout_pop_term readout_pop_term_any_writes
RESET_PROOF_DIR := $(OWN_DIR)/reset_mutant_proof
reset_mutant_proof = $(PYTHON) scripts/checks/reset_mutant_proof.py $(1) --out $(2)

# One proof at a time, as each runs its base case and induction side by side
check-reset-mutant-proofs:
	mkdir -p $(RESET_PROOF_DIR)
	status=0; \
	for mutant in $(RESET_MUTANT_PROOFS); do \
	    $(call reset_mutant_proof,$$mutant,$(RESET_PROOF_DIR)/$$mutant) > $(RESET_PROOF_DIR)/$$mutant.log 2>&1 || status=1; \
	    cat $(RESET_PROOF_DIR)/$$mutant.log; done; \
	exit $$status

# Each proof must show a trace at the outputs for a mutant of its own
# register or term, and an undecided proof, a time-out or a solver that
# does not run must fail
RESET_PROOF_TEST := $(OWN_DIR)/reset_mutant_proof_test
reset_proof_fails = ! $(call reset_mutant_proof,$(1),$(RESET_PROOF_TEST)/$(1)) $(2) > $(RESET_PROOF_TEST)/$(1).log 2>&1; \
    grep -E '^FAIL reset mutant proof $(1): $(3)' $(RESET_PROOF_TEST)/$(1).log

test-reset-mutant-proofs:
	rm -rf $(RESET_PROOF_TEST)
	mkdir -p $(RESET_PROOF_TEST)
	$(call reset_proof_fails,frame_path_tag_stage1_reset_value,--outputs-only --depth 16,FAIL)
	grep -q 'Assert failed in miter' $(RESET_PROOF_TEST)/frame_path_tag_stage1_reset_value/sby.log
	$(call reset_proof_fails,partition_cfg_addr_q_bit7_stuck,--outputs-only --depth 8,FAIL)
	grep -q 'Assert failed in miter' $(RESET_PROOF_TEST)/partition_cfg_addr_q_bit7_stuck/sby.log
	$(call reset_proof_fails,reg_map_refuse_q_stuck,--outputs-only --depth 20,FAIL)
	grep -q 'Assert failed in miter' $(RESET_PROOF_TEST)/reg_map_refuse_q_stuck/sby.log
	$(call reset_proof_fails,fifo_active_stuck,--outputs-only --depth 40,FAIL)
	grep -q 'Assert failed in miter' $(RESET_PROOF_TEST)/fifo_active_stuck/sby.log
	$(call reset_proof_fails,readout_pop_send_term,--outputs-only --depth 40,FAIL)
	grep -q 'Assert failed in miter' $(RESET_PROOF_TEST)/readout_pop_send_term/sby.log
	$(call reset_proof_fails,readout_pop_term,--depth 1,UNKNOWN)
	$(call reset_proof_fails,readout_pop_term_ungated,,UNKNOWN)
	$(call reset_proof_fails,fifo_active,--timeout 1,TIMEOUT)
	$(call reset_proof_fails,reg_map_refuse_q,--solver none,ERROR)
