# tpg_partition abstract and slow timing view
# The constraints come without set_driving_cell, which would otherwise be
# counted into every arc of the view.
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_views slow [list $tail_sram]
read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC)
set_kit_wire_values
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
write_timing_model -library_name ${design}_slow $::env(BUILD_DIR)/${design}_slow.lib
