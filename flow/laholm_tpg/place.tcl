# laholm_tpg placement
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_kit_views slow [list $frame_sram_64 $frame_sram_32]
read_lef $partition_views/$partition.lef
read_liberty $partition_views/${partition}_slow_1p08V_125C.lib
read_db $::env(BUILD_DIR)/2_pdn.odb
read_sdc $::env(SDC)
set_kit_dont_use
set_kit_wire_values

# First placement, then the chains by location
global_placement -density 0.6 -timing_driven
source $::env(FLOW_DIR)/laholm_tpg/scan.tcl
global_placement -density 0.6 -timing_driven -incremental

# Buffering (scan_en among the high-fanout nets) and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supply_pins
check_constraints [list "$synchronizer_first_stage/D"]
estimate_parasitics -placement

write_stage 3_place
report_stage 3_place

# Congestion, strip s beside u_part3 above all
global_route -verbose -allow_congestion -congestion_report_file $::env(BUILD_DIR)/3_place_congestion.rpt \
  -guide_file $::env(BUILD_DIR)/3_place.guide
