# Synthesis and equivalence runs of the release 1.1 ECO

# The whole top from the patched RTL: sign-off's reference netlist for the ECO
$(eval $(call synth_run,$(ECO)/synth/$(TOP),$(TOP),$(TOP_SDC),$(TOP_MACROS),$(PARTITION),,$(ECO_RTL_DIR),$(ECO_SRC)/applied))

# The hit counter patch alone, the cells that the ECO inserts
$(eval $(call synth_run,$(ECO)/synth/patch,hit_counter_patch,$(ECO_PATCH_DIR)/hit_counter_patch.sdc,,,,$(ECO_PATCH_DIR),$(ECO_PATCH_DIR)/hit_counter_patch.v))
