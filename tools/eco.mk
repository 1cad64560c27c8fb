# Synthesis and equivalence runs of the release 1.1 ECO

# The whole top from the patched RTL: sign-off's reference netlist for the ECO
$(eval $(call synth_run,$(ECO)/synth/$(TOP),$(TOP),$(TOP_SDC),$(TOP_MACROS),$(PARTITION),,$(ECO_RTL_DIR),$(ECO_SRC)/applied))

# The hit counter patch alone, the cells that the ECO inserts
$(eval $(call synth_run,$(ECO)/synth/patch,hit_counter_patch,$(ECO_PATCH_DIR)/hit_counter_patch.sdc,,,,$(ECO_PATCH_DIR),$(ECO_PATCH_DIR)/hit_counter_patch.v))

# The ECO's routed netlist against the patched RTL as synthesized whole, in
# functional mode with the scan outputs taken off both sides
ECO_EQUIV_INPUTS := $(ECO)/equiv-inputs

$(ECO_EQUIV_INPUTS)/inputs.sha256: $(ECO)/synth/$(TOP)/reference.v $(ECO_PNR)/final.odb FORCE
	mkdir -p $(@D)
	$(call stamp,$@,$(ECO)/synth/$(TOP)/reference.v $(ECO)/synth/$(TOP)/reference.v.boxes $(ECO_PNR)/final.v scripts/drop_ports.py)

$(ECO_EQUIV_INPUTS)/reference.v: $(ECO_EQUIV_INPUTS)/inputs.sha256
	$(PYTHON) scripts/drop_ports.py $(ECO)/synth/$(TOP)/reference.v $@ --top $(TOP) --port scan_out
	cp $(ECO)/synth/$(TOP)/reference.v.boxes $@.boxes

$(ECO_EQUIV_INPUTS)/netlist.v: $(ECO_EQUIV_INPUTS)/inputs.sha256
	$(PYTHON) scripts/drop_ports.py $(ECO_PNR)/final.v $@ --top $(TOP) --port scan_out

$(eval $(call eqcheck_run,$(ECO)/equiv,$(TOP),tools/eqcheck/$(TOP).eco.yaml,$(ECO_EQUIV_INPUTS)/netlist.v,$(ECO_EQUIV_INPUTS)/reference.v,,$(TOP_MACROS)))

.PHONY: equiv-eco
equiv-eco: $(ECO)/equiv/passed

# The same run on a copy of the ECO netlist with one inserted gate changed must fail
ECO_EQUIV_BAD := $(ECO)/equiv-bad-inputs
$(ECO_EQUIV_BAD)/netlist.v: $(ECO_EQUIV_INPUTS)/netlist.v tests/cases/eco/hit_gate_swapped.sed
	mkdir -p $(@D)
	sed -f tests/cases/eco/hit_gate_swapped.sed $< > $@
	! cmp -s $< $@

$(eval $(call eqcheck_run,$(ECO)/equiv-bad,$(TOP),tools/eqcheck/$(TOP).eco.yaml,$(ECO_EQUIV_BAD)/netlist.v,$(ECO_EQUIV_INPUTS)/reference.v,,$(TOP_MACROS)))

.PHONY: test-equiv-eco
test-equiv-eco: $(ECO_EQUIV_BAD)/netlist.v
	! $(MAKE) --no-print-directory $(ECO)/equiv-bad/passed > $(ECO)/equiv-bad.log 2>&1
	grep -E 'Verdict: NOT EQUIVALENT|Verdict' $(ECO)/equiv-bad/eqcheck.log
	! grep -q 'Verdict: EQUIVALENT' $(ECO)/equiv-bad/eqcheck.log
