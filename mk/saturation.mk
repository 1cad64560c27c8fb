# Saturating counters: cases that drive DROPPED, REFUSED and COLLISIONS past
# 16'hFFFF on the testbench, and a proof on the register map that covers
# MARKED, which no case can bring there

.PHONY: saturation-cases test-saturation-cases check-saturation-proof test-saturation-proof

SATURATION_DIR = $(BUILD)/saturation

# The cases, from the model
saturation-cases:
	$(PYTHON) tests/gen_saturation_cases.py

# Each case passes on rtl/ and fails on the copy whose counter wraps
test-saturation-cases:
	sh tests/run_saturation.sh $(SATURATION_DIR)

# The proof on rtl/
SATURATION_PROOF = $(OWN_DIR)/counter_saturation_proof
saturation_proof = $(PYTHON) scripts/checks/counter_saturation_proof.py --out $(1) $(2)

check-saturation-proof:
	mkdir -p $(SATURATION_PROOF)
	status=0; $(call saturation_proof,$(SATURATION_PROOF)/rtl) > $(SATURATION_PROOF)/rtl.log 2>&1 || status=1; \
	cat $(SATURATION_PROOF)/rtl.log; exit $$status

# Every copy with a wrapping counter must fail the induction on that
# counter's saturation assert and leave a trace. A CLEAR that drops the event
# of its cycle must fail from reset, and a time-out or a missing solver must
# fail too. The patterns match an assert's first open parenthesis with a dot,
# which keeps make's own parentheses balanced.
SATURATION_PROOF_TEST = $(SATURATION_PROOF)/test
SATURATION_COUNTERS := dropped marked refused collisions
saturation_proof_fails = { ! $(call saturation_proof,$(SATURATION_PROOF_TEST)/$(1),$(2)) \
    > $(SATURATION_PROOF_TEST)/$(1).log 2>&1; } && cat $(SATURATION_PROOF_TEST)/$(1).log \
    && grep -qE "$(3)" $(SATURATION_PROOF_TEST)/$(1).log

test-saturation-proof:
	rm -rf $(SATURATION_PROOF_TEST)
	mkdir -p $(SATURATION_PROOF_TEST)
	for counter in $(SATURATION_COUNTERS); do \
	    sh tests/wrap_counter.sh $$counter rtl $(SATURATION_PROOF_TEST)/rtl_$$counter || exit 1; \
	    $(call saturation_proof_fails,$$counter,--rtl $(SATURATION_PROOF_TEST)/rtl_$$counter --wraps $$counter,^FAIL counter saturation proof on wrapping [A-Z]+ \(expected to fail\): UNKNOWN .* assert failed in the induction step: assert .clear_applied \| \($${counter}_before != 16'hFFFF\)) \
	        || exit 1; \
	    ls $(SATURATION_PROOF_TEST)/$$counter/proof/engine_0/trace_induct.vcd > /dev/null || exit 1; done
	rm -rf $(SATURATION_PROOF_TEST)/rtl_clear
	cp -r rtl $(SATURATION_PROOF_TEST)/rtl_clear
	sed -i "s/count <= {15'd0, pulse};/count <= 16'd0;/" $(SATURATION_PROOF_TEST)/rtl_clear/event_counter.v
	grep -q "count <= 16'd0;$$" $(SATURATION_PROOF_TEST)/rtl_clear/event_counter.v
	$(call saturation_proof_fails,clear,--rtl $(SATURATION_PROOF_TEST)/rtl_clear,^FAIL counter saturation proof: FAIL .* assert failed in step [0-9]+ from reset: assert .!clear_applied)
	$(call saturation_proof_fails,timeout,--depth 80 --timeout 3,^FAIL counter saturation proof: TIMEOUT)
	$(call saturation_proof_fails,no_solver,--solver none,^FAIL counter saturation proof: ERROR)
	@echo "counter saturation proof: every wrapping counter failed its saturation assert in the induction step with a trace, and the CLEAR without its event, the time-out and the missing solver failed"
