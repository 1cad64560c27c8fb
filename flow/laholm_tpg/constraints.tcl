# laholm_tpg constraints of one mode and corner, written out for the hand-off
# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints find on this layout. Written by the timer, the
# register is named, so a session without the sign-off helper reads them.
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl
source $::env(FLOW_DIR)/lib/handoff.tcl

set corner $::env(CORNER)
array set view_name {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

read_kit_views $corner [list $frame_sram_64 $frame_sram_32]
read_lef $partition_views/$partition.lef
read_liberty $partition_views/${partition}_$view_name($corner).lib
read_db $::env(BUILD_DIR)/final.odb

# Extracted wires first, so that the reference register is picked on the
# arrivals that sign-off sees
set_kit_wire_values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_handoff_sdc $::env(SDC) $::env(OUT) $view_name($corner)
