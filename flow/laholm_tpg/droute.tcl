# laholm_tpg detailed route
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_top_corners
read_db $::env(BUILD_DIR)/5_grt.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_wire_values

detailed_route -output_drc $::env(BUILD_DIR)/6_route_drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/6_route_antenna.rpt

write_stage 6_route
