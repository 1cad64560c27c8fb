# laholm_tpg post-route ECO on extracted wires
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

read_top_corners
read_db $::env(BUILD_DIR)/6_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
set_kit_dont_use
set_kit_wire_values

run_eco $design {clk_core clk_dl}
