# laholm_tpg power grid
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_kit_views slow [list $frame_sram_64 $frame_sram_32]
read_lef $partition_views/$partition.lef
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
# TopMetal2 runs over everything and carries the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins, joined from TopMetal2 above.
define_pdn_grid -name partition -macro -cells $partition
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Frame memories
define_pdn_grid -name frame_sram -macro -cells [list $frame_sram_64 $frame_sram_32] -grid_over_boundary
add_pdn_stripe -grid frame_sram -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid frame_sram -layers {Metal4 Metal5}
add_pdn_connect -grid frame_sram -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
