# tpg_partition abstract and the timing view of one mode and corner
# The views come from the routed partition, with its extracted wires and
# its tree's latency. The constraints come without set_driving_cell, which
# would otherwise be counted into every arc of the view.
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
array set view_name {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

read_kit_views $corner [list $tail_sram]
read_db $::env(BUILD_DIR)/final.odb

# The timer sees the extracted wires only with -for_timing.
set_kit_wire_values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top reads the functional view in both of its modes, so that view
# keeps scan_en's setup and hold arcs. The top's own case analysis holds
# scan_en low in functional mode.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
}

# The functional views keep the plain names that the top's flow and
# sign-off read. The shift views name their mode.
if {$mode eq "func"} {
  set view ${design}_$view_name($corner)
} else {
  set view ${design}_${mode}_$view_name($corner)
}
write_timing_model -library_name $view $::env(BUILD_DIR)/$view.lib
