# tpg_partition power grid
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_views slow [list $tail_sram]
read_db $::env(BUILD_DIR)/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins. The top joins them
# from its TopMetal2 straps, so nothing of this grid lies above TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Tail memories
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name tail_sram -macro -cells $tail_sram -grid_over_boundary
add_pdn_stripe -grid tail_sram -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid tail_sram -layers {Metal4 Metal5}
add_pdn_connect -grid tail_sram -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
