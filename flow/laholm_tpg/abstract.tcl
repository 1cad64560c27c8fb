# laholm_tpg abstract and the timing view of one mode and corner, for the
# hand-off. The partitions come in by their own view of the same mode and
# corner. The constraints come without set_driving_cell, as for the
# partition's views.
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
array set view_name {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

# The functional views keep their plain names, and the shift views name
# their mode.
if {$mode eq "func"} {
  set view_prefix ""
} else {
  set view_prefix ${mode}_
}

read_kit_views $corner [list $frame_sram_64 $frame_sram_32]
read_lef $partition_views/$partition.lef
read_liberty $partition_views/${partition}_$view_prefix$view_name($corner).lib
read_db $::env(BUILD_DIR)/final.odb

# The view counts the top's extracted wires, which the timer only sees
# with -for_timing.
set_kit_wire_values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The writer blocks the whole bounding box, notch included. The make rule
# fits this raw abstract to the L before it is used. It stays out of the
# layout's folder, whose LEF files the GDS stream reads with the DEF.
if {$mode eq "func" && $corner eq "slow"} {
  file mkdir $::env(BUILD_DIR)/abstract
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/abstract/$design.lef
}
set view ${design}_$view_prefix$view_name($corner)
write_timing_model -library_name $view $::env(BUILD_DIR)/$view.lib
