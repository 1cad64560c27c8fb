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

# Every region reset of the working tree against release 1.4.1's domain
# reset, with both top levels read and their datapath cut out

.PHONY: check-reset-region-proof test-reset-region-proof

RESET_REGION_PROOF := $(OWN_DIR)/reset_region_proof
reset_region_proof = $(PYTHON) scripts/checks/reset_region_proof.py $(1) --out $(2)

check-reset-region-proof:
	rm -rf $(RESET_REGION_PROOF)/proof
	mkdir -p $(RESET_REGION_PROOF)
	status=0; $(call reset_region_proof,,$(RESET_REGION_PROOF)/proof) > $(RESET_REGION_PROOF)/proof.log 2>&1 || status=1; \
	cat $(RESET_REGION_PROOF)/proof.log; exit $$status

# Each faulty copy must fail on its own region with a trace from the base
# case, and a shallow proof, a time-out, a missing solver or a release that
# git cannot show must fail too
RESET_REGION_TEST := $(RESET_REGION_PROOF)/test
reset_region_fails = { ! $(call reset_region_proof,$(1),$(RESET_REGION_TEST)/$(2)) $(3) > $(RESET_REGION_TEST)/$(2).log 2>&1; } \
    && cat $(RESET_REGION_TEST)/$(2).log \
    && grep -qE "^FAIL reset region proof$(if $(1), $(1) \(expected to fail\)): $(4)" $(RESET_REGION_TEST)/$(2).log
reset_region_trace = FAIL after .* assert failed in step [0-9]+ of the base case: assert \(new_$(1)
reset_region_shallow = UNKNOWN after .* assert failed in the induction step

test-reset-region-proof:
	rm -rf $(RESET_REGION_TEST)
	mkdir -p $(RESET_REGION_TEST)
	$(call reset_region_fails,frame_late,frame_late,,$(call reset_region_trace,u_reset_frame_rst_n ))
	$(call reset_region_fails,partition_clear_port,partition_clear_port,,$(call reset_region_trace,u_part[0-3]_))
	$(call reset_region_fails,decoder_core_clock,decoder_core_clock,,$(call reset_region_trace,u_reset_decoder_))
	$(call reset_region_fails,partition_bypass_low,partition_bypass_low,,$(call reset_region_trace,u_part[0-3]_))
	for mutant in frame_late partition_clear_port decoder_core_clock partition_bypass_low; do \
	    ls $(RESET_REGION_TEST)/$$mutant/proof/engine_0/trace.vcd > /dev/null || exit 1; done
	$(call reset_region_fails,,shallow,--depth 0,$(reset_region_shallow))
	$(call reset_region_fails,frame_late,frame_late_shallow,--depth 3,$(reset_region_shallow))
	$(call reset_region_fails,,timeout,--depth 200 --timeout 1,TIMEOUT)
	$(call reset_region_fails,,no_solver,--solver none,ERROR)
	$(call reset_region_fails,,no_release,--commit 0000000,ERROR$(comma) 0000000:rtl/laholm_tpg.v cannot be read)
	@echo "reset region proof: every faulty copy failed with a trace from the base case, and the shallow proofs, the time-out, the missing solver and the missing release failed"
