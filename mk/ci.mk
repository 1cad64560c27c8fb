# Continuous integration: scripts/ci.sh runs these and the checks it names

.PHONY: ci check-approved-both test-check-approved signoff-early-top

ci:
	scripts/ci.sh

check-approved-both: $(SYNTH_PARTITION) $(SYNTH_TOP) $(APPROVED_CELLS)
	$(call check_approved,$(SYNTH_PARTITION))
	$(call check_approved,$(SYNTH_TOP))

# The check must fail on a netlist that holds a four-input AND
test-check-approved: $(APPROVED_CELLS)
	! $(call check_approved,tests/cases/netlist_and4.v) > $(BUILD)/check_approved_bad.log 2>&1
	cat $(BUILD)/check_approved_bad.log
	grep -q 'sg13g2_and4_1' $(BUILD)/check_approved_bad.log

# The top is not placed in CI: its constraints are read on its netlist
signoff-early-top: $(SYNTH_TOP)
	signoff run signoff/$(TOP).toml --early $(SYNTH_TOP) --out $(BUILD)/signoff_early_top
