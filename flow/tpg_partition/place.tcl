# tpg_partition placement
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_views slow [list $tail_sram]
read_db $::env(BUILD_DIR)/2_pdn.odb
read_sdc $::env(SDC)
set_kit_dont_use
set_kit_wire_values

# First placement, then the chains by location
# scan_en is kept from the placer's buffering. It gets a tree of its own
# once the clock tree has moved the clock gates.
[net_of_port scan_en] setDoNotTouch 1
global_placement -density 0.62 -timing_driven

# Reset copies at the centres of their regions' flops before the chains
# are stitched. The clock stage builds the reset trees, in place of the
# buffers that placement puts on those nets.
foreach copy [reset_copies] {
  place_reset_copy $copy
}
source $::env(FLOW_DIR)/tpg_partition/scan.tcl
global_placement -density 0.62 -timing_driven -incremental

# Port buffers
[net_of_port scan_en] setDoNotTouch 0
# Most inputs meet only their input register. The write strobe and the lane
# select bit also warn the lanes of a write one cycle ahead, so an input
# that reaches logic gets a buffer of its own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "port buffer: [$bterm getName]"
  }
}

# Outputs
# Each output port gets a buffer of its own unless a buffer already drives
# it alone. A registered output's flop also feeds the next flop of its
# scan chain, which must not share the port's net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffered 0
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set driver [lindex $iterms 0]
    set buffered [expr {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]}]
  }
  if {!$buffered} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_net
    puts "port buffer: [$bterm getName]"
  }
}

# scan_en stays unbuffered below its port until the clock stage
[scan_enable_net scan_en] setDoNotTouch 1

# Buffering and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supply_pins
check_constraints
estimate_parasitics -placement

write_stage 3_place
report_stage 3_place

# Congestion
global_route -verbose -allow_congestion -congestion_report_file $::env(BUILD_DIR)/3_place_congestion.rpt
