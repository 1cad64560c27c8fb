# Proof that the lane's channel mask reads the phase of the decision it
# qualifies

.PHONY: check-mask-select-proof test-mask-select-proof

MASK_SELECT_PROOF := $(OWN_DIR)/mask_select_proof
MASK_SELECT_RTL ?= rtl
mask_select_proof = $(PYTHON) scripts/checks/mask_select_proof.py $(1) --rtl $(MASK_SELECT_RTL) --out $(2)

check-mask-select-proof:
	rm -rf $(MASK_SELECT_PROOF)/lane
	mkdir -p $(MASK_SELECT_PROOF)
	status=0; $(call mask_select_proof,,$(MASK_SELECT_PROOF)/lane) > $(MASK_SELECT_PROOF)/lane.log 2>&1 || status=1; \
	cat $(MASK_SELECT_PROOF)/lane.log; exit $$status

# Each mutant must fail with a trace from reset at its first reported
# decision, step 55. On Z3 the base case of select_range_bits had reached
# only step 31 after 15 minutes, so the mutants search on Yices and the
# script replays each trace on Z3. Yices can pass a false property, but a
# trace that it finds is checked.
MASK_SELECT_TEST := $(MASK_SELECT_PROOF)/test
MASK_SELECT_MUTANTS := select_range_bits address_next_phase
MASK_SELECT_SEARCH := yices
MASK_SELECT_ASSERT := assert \(!\(run & !start & found_d\)
mask_select_fails = { ! $(call mask_select_proof,$(1),$(MASK_SELECT_TEST)/$(2)) $(3) > $(MASK_SELECT_TEST)/$(2).log 2>&1; } \
    && cat $(MASK_SELECT_TEST)/$(2).log \
    && grep -qE "^FAIL mask select proof$(if $(1), $(1) \(expected to fail\)): $(4)" $(MASK_SELECT_TEST)/$(2).log

test-mask-select-proof:
	rm -rf $(MASK_SELECT_TEST)
	mkdir -p $(MASK_SELECT_TEST)
	for mutant in $(MASK_SELECT_MUTANTS); do \
	    $(call mask_select_fails,$$mutant,$$mutant,--solver $(MASK_SELECT_SEARCH),FAIL after .* assert failed in step [0-9]+ from reset: $(MASK_SELECT_ASSERT).* replayed on z3: fails in step) \
	        || exit 1; \
	    ls $(MASK_SELECT_TEST)/$$mutant/proof/engine_0/trace.vcd > /dev/null || exit 1; done
	$(call mask_select_fails,,shallow,--depth 0,UNKNOWN .* assert failed in the induction step: $(MASK_SELECT_ASSERT))
	$(call mask_select_fails,select_range_bits,mutant_shallow,--depth 4,UNKNOWN .* assert failed in the induction step)
	$(call mask_select_fails,,timeout,--depth 60 --timeout 5,TIMEOUT)
	$(call mask_select_fails,,no_solver,--solver none,ERROR)
	mkdir -p $(MASK_SELECT_TEST)/release_1_3
	cp -r rtl $(MASK_SELECT_TEST)/release_1_3/
	patch -d $(MASK_SELECT_TEST)/release_1_3 -p1 -R -F 0 -s --no-backup-if-mismatch -r - < eco/rtl.patch
	! $(PYTHON) scripts/checks/mask_select_proof.py --rtl $(MASK_SELECT_TEST)/release_1_3/rtl --out $(MASK_SELECT_TEST)/release_1_3/proof \
	    > $(MASK_SELECT_TEST)/release_1_3.log 2>&1
	cat $(MASK_SELECT_TEST)/release_1_3.log
	grep -qE "^FAIL mask select proof: ERROR, .*/release_1_3/rtl does not hold the channel mask's select" $(MASK_SELECT_TEST)/release_1_3.log
	@echo "mask select proof: both mutants failed with a trace from reset replayed on z3, and the shallow proofs, the time-out, the missing solver and release 1.3's lane failed"
