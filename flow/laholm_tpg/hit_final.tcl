# laholm_tpg release 1.1 final database, timed on extracted wires
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_top_corners
read_db $::env(BUILD_DIR)/8_hit.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
set_kit_dont_use
set_kit_wire_values

# Extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules

check_placement -verbose
check_supply_pins
check_antennas -report_file $::env(BUILD_DIR)/final_antenna.rpt
note_repair_figures
write_stage final
write_spef $::env(BUILD_DIR)/final.spef

# The report times the extracted wires, which the timer sees only once
# their SPEF is read back.
read_spef $::env(BUILD_DIR)/final.spef
report_stage final
