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
# scan_en is kept from the placer's buffering. It gets a tree of its own
# once the clock tree has moved the clock gates.
[net_of_port scan_en] setDoNotTouch 1
global_placement -density 0.6 -timing_driven

# Reset copies at the centres of their regions' flops before the chains
# are stitched. The clock stage builds the reset trees, in place of the
# buffers that placement puts on those nets.
foreach copy [reset_copies] {
  place_reset_copy $copy
}
source $::env(FLOW_DIR)/laholm_tpg/scan.tcl
global_placement -density 0.6 -timing_driven -incremental

# Port buffers
[net_of_port scan_en] setDoNotTouch 0
# Every port gets a buffer of its own, those wired straight to a partition
# pin too, so that no port meets logic or a block directly.
buffer_ports -inputs -outputs

# buffer_ports passes over the inputs under case analysis (scan_in and
# test_mode in functional mode), so these get theirs one by one.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  set first_master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* $first_master]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer -net_name port_net
}

# scan_en stays unbuffered below its port until the clock stage
[scan_enable_net scan_en] setDoNotTouch 1

# Buffering and legal sites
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
