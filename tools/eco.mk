# Synthesis (gatesyn) and equivalence (eqcheck) runs of release 1.3.1

# The patched RTL synthesized whole at each level: sign-off's reference
# netlists of the change
$(eval $(call synth_run,$(ECO)/synth/$(PARTITION),$(PARTITION),$(PARTITION_SDC),$(PARTITION_MACROS),,,$(ECO_RTL_DIR),$(ECO_SRC)/applied))
$(eval $(call synth_run,$(ECO)/synth/$(TOP),$(TOP),$(TOP_SDC),$(TOP_MACROS),$(PARTITION),,$(ECO_RTL_DIR),$(ECO_SRC)/applied))

.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(PARTITION)/synth.v $(ECO)/synth/$(TOP)/synth.v $(APPROVED_CELLS)
	$(call check_approved,$(ECO)/synth/$(PARTITION)/synth.v)
	$(call check_approved,$(ECO)/synth/$(TOP)/synth.v)

# The changed partition against the patched RTL as synthesized, in
# functional mode with the scan outputs taken off both sides, so that the
# renamed mask flops pair with the RTL's registers
ECO_EQUIV_INPUTS := $(ECO)/equiv-inputs
ECO_REFERENCE := $(ECO)/synth/$(PARTITION)/reference.v

$(ECO_EQUIV_INPUTS)/inputs.sha256: $(ECO_REFERENCE) $(ECO_PART)/final.odb FORCE
	mkdir -p $(@D)
	$(call stamp,$@,$(ECO_REFERENCE) $(ECO_REFERENCE).boxes $(ECO_PART)/final.v scripts/drop_ports.py)

$(ECO_EQUIV_INPUTS)/reference.v: $(ECO_EQUIV_INPUTS)/inputs.sha256
	$(PYTHON) scripts/drop_ports.py $(ECO_REFERENCE) $@ --top $(PARTITION) --port scan_out
	cp $(ECO_REFERENCE).boxes $@.boxes

$(ECO_EQUIV_INPUTS)/netlist.v: $(ECO_EQUIV_INPUTS)/inputs.sha256
	$(PYTHON) scripts/drop_ports.py $(ECO_PART)/final.v $@ --top $(PARTITION) --port scan_out

$(eval $(call eqcheck_run,$(ECO)/equiv,$(PARTITION),tools/eqcheck/$(PARTITION).placed.yaml,$(ECO_EQUIV_INPUTS)/netlist.v,$(ECO_EQUIV_INPUTS)/reference.v,,$(PARTITION_MACROS)))

.PHONY: equiv-eco test-equiv-eco
equiv-eco: $(ECO)/equiv/passed

# The same run on a copy with lane 0's channel select fed the wrong mask bit
# must fail, and release 1.3's partition must differ from the patched RTL
ECO_EQUIV_BAD := $(ECO)/equiv-bad-inputs
$(ECO_EQUIV_BAD)/netlist.v: $(ECO_EQUIV_INPUTS)/netlist.v tests/cases/eco/mask_select_swapped.sed
	mkdir -p $(@D)
	sed -f tests/cases/eco/mask_select_swapped.sed $< > $@
	! cmp -s $< $@

ECO_EQUIV_RELEASE := $(ECO)/equiv-release-inputs
$(ECO_EQUIV_RELEASE)/netlist.v: $(PNR_PART)/final.v
	mkdir -p $(@D)
	$(PYTHON) scripts/drop_ports.py $< $@ --top $(PARTITION) --port scan_out

$(eval $(call eqcheck_run,$(ECO)/equiv-bad,$(PARTITION),tools/eqcheck/$(PARTITION).placed.yaml,$(ECO_EQUIV_BAD)/netlist.v,$(ECO_EQUIV_INPUTS)/reference.v,,$(PARTITION_MACROS)))
$(eval $(call eqcheck_run,$(ECO)/equiv-release,$(PARTITION),tools/eqcheck/$(PARTITION).placed.yaml,$(ECO_EQUIV_RELEASE)/netlist.v,$(ECO_EQUIV_INPUTS)/reference.v,,$(PARTITION_MACROS)))

# The wrong select must show a differing output, and release 1.3's
# partition must lack the mask registers.
test-equiv-eco: $(ECO_EQUIV_BAD)/netlist.v $(ECO_EQUIV_RELEASE)/netlist.v
	for run in equiv-bad equiv-release; do \
	    ! $(MAKE) --no-print-directory $(ECO)/$$run/passed > $(ECO)/$$run.log 2>&1 || exit 1; \
	    ! grep -q 'Verdict: EQUIVALENT' $(ECO)/$$run/eqcheck.log || exit 1; \
	done
	grep -E 'Verdict: .*cand_energy\[[0-9]+\] differs' $(ECO)/equiv-bad/eqcheck.log
	grep -E 'Verdict: .*unmatched-registers' $(ECO)/equiv-release/eqcheck.log
