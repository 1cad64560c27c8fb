# Metal-only trial of the spare-cell islands: on a copy of each level's
# routed database in build/spare_trial, one timing fix by spares alone,
# rerouted, with its DEF, netlist and filled GDS. The trial builds nothing
# else, so the routed and filled layouts must exist, and make signoff never
# runs it. make metal-trial-signoff judges both trials by
# signoff/*_metal_trial.toml.

SPARE_TRIAL := $(BUILD)/spare_trial
TRIAL_PART := $(SPARE_TRIAL)/$(PARTITION)
TRIAL_TOP := $(SPARE_TRIAL)/$(TOP)

.PHONY: metal-trial metal-trial-partition metal-trial-top
metal-trial: metal-trial-partition metal-trial-top

# The routed DEF is kept beside the copy as the start of the frozen check.
trial_start = test -f $(2)/final.odb -a -f $(2)/final.def -a -f $(2)/6_route_drc.rpt -a -f $(APPROVED_CELLS); \
    rm -rf $(1); mkdir -p $(1); \
    cp $(2)/final.odb $(1)/start.odb; cp $(2)/final.def $(1)/start.def; cp $(2)/6_route_drc.rpt $(1)/start_drc.rpt

metal-trial-partition:
	$(call trial_start,$(TRIAL_PART),$(PNR_PART))
	$(call pnr_stage,$(TRIAL_PART),metal_trial,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))
	$(call check_approved,$(TRIAL_PART)/metal_trial.v)
	$(call stream_gds,$(PARTITION),$(TRIAL_PART)/metal_trial.def,$(TRIAL_PART)/metal_trial.gds,$(call macro_lef,$(PARTITION_MACROS)),$(call macro_gds,$(PARTITION_MACROS)))
	$(call fill_gds,$(TRIAL_PART)/metal_trial.gds,$(PARTITION),$(TRIAL_PART)/metal_trial_filled.gds,$(foreach macro,$(PARTITION_MACROS),--keep-out $(macro)) --lanes $(STRAP_LANES))
	cat $(TRIAL_PART)/metal_trial_changes.rpt

# The top reads the routed partition's abstract and GDS, not the partition's
# trial. As in the release, sign-off reads the top without the fillers of
# its empty hub, before and after the trial.
metal-trial-top:
	test -f $(PNR_PART)/$(PARTITION).lef -a -f $(PNR_PART)/$(PARTITION)_slow_1p08V_125C.lib -a -f $(PNR_PART)/final_filled.gds
	test -f $(TOP_SIGNOFF_DEF)
	$(call trial_start,$(TRIAL_TOP),$(PNR_TOP))
	cp $(TOP_SIGNOFF_DEF) $(TRIAL_TOP)/start_trimmed.def
	$(call pnr_stage,$(TRIAL_TOP),metal_trial,,$(TOP_SDC),,$(TOP_SHIFT_SDC))
	$(call check_approved,$(TRIAL_TOP)/metal_trial.v)
	$(PYTHON) flow/lib/trim_fillers.py --def $(TRIAL_TOP)/metal_trial.def --out $(TRIAL_TOP)/metal_trial_trimmed.def \
	    --netlist $(TRIAL_TOP)/metal_trial.v --netlist-out $(TRIAL_TOP)/metal_trial_trimmed.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $(foreach lef,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,--lef $(lef)) \
	    > $(TRIAL_TOP)/metal_trial_trimmed.log 2>&1 || { cat $(TRIAL_TOP)/metal_trial_trimmed.log; exit 1; }
	$(call stream_gds,$(TOP),$(TRIAL_TOP)/metal_trial_trimmed.def,$(TRIAL_TOP)/metal_trial_trimmed.gds,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,$(call macro_gds,$(TOP_MACROS) $(PARTITION_MACROS)) $(PNR_PART)/final.gds)
	$(call fill_gds,$(TRIAL_TOP)/metal_trial_trimmed.gds,$(TOP),$(TRIAL_TOP)/metal_trial_filled.gds,$(foreach macro,$(TOP_MACROS),--keep-out $(macro)) \
	    --block $(PARTITION)=$(PNR_PART)/final_filled.gds)
	cat $(TRIAL_TOP)/metal_trial_changes.rpt

# Each trial is judged with the release's checks, a frozen table and its own
# targets. SIGNOFF_TRIAL_FLAGS takes --only while working.
SIGNOFF_TRIAL_FLAGS ?=
.PHONY: metal-trial-signoff
metal-trial-signoff:
	status=0; \
	signoff run $(SIGNOFF_TRIAL_FLAGS) signoff/$(PARTITION)_metal_trial.toml --out $(BUILD)/signoff_trial/$(PARTITION)_metal_trial || status=1; \
	signoff run $(SIGNOFF_TRIAL_FLAGS) signoff/$(TOP)_metal_trial.toml --out $(BUILD)/signoff_trial/$(TOP)_metal_trial || status=1; \
	exit $$status
