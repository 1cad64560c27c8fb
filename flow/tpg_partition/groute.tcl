# tpg_partition global route, repair on global routes, antennas and fill
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_corners [list $tail_sram]
read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_wire_values

# Global route
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/5_grt_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
# Hold keeps the clock stage's margins: 0.1 ns for the SRAM inputs in
# functional mode, 0.03 ns on the shift paths.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
add_shift_mode $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_antennas -report_file $::env(BUILD_DIR)/5_grt_antenna.rpt

# Fill
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supply_pins
check_constraints

estimate_parasitics -global_routing
note_repair_figures
write_stage 5_grt
report_stage 5_grt
