# Metal-only trial of the spare-cell islands: on a copy of each level's
# routed database in build/spare_trial, one timing fix by spares alone,
# rerouted, with its DEF, netlist and GDS. The trial builds nothing else,
# so the routed databases must exist, and make signoff never runs it.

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
	cat $(TRIAL_PART)/metal_trial_changes.rpt

# The top reads the routed partition's abstract and GDS, not the partition's trial.
metal-trial-top:
	test -f $(PNR_PART)/$(PARTITION).lef -a -f $(PNR_PART)/$(PARTITION)_slow_1p08V_125C.lib -a -f $(PNR_PART)/final.gds
	$(call trial_start,$(TRIAL_TOP),$(PNR_TOP))
	$(call pnr_stage,$(TRIAL_TOP),metal_trial,,$(TOP_SDC),,$(TOP_SHIFT_SDC))
	$(call check_approved,$(TRIAL_TOP)/metal_trial.v)
	$(call stream_gds,$(TOP),$(TRIAL_TOP)/metal_trial.def,$(TRIAL_TOP)/metal_trial.gds,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,$(call macro_gds,$(TOP_MACROS) $(PARTITION_MACROS)) $(PNR_PART)/final.gds)
	cat $(TRIAL_TOP)/metal_trial_changes.rpt
