# tpg_partition floorplan
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_views slow [list $tail_sram]
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
check_constraints
set_kit_dont_use

# Outline
check_partition_fit $::env(PARTITION_AREA)
set core_urx [expr {$partition_w - $partition_margin_x}]
set core_ury [expr {$partition_h - $partition_margin_y}]
set core_h [expr {$core_ury - $partition_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $partition_w $partition_h] \
  -core_area [list $partition_margin_x $partition_margin_y $core_urx $core_ury]
make_kit_tracks

# Tail memories
# Lane 0's sits on the south edge, mirrored so that its pins face north into
# the lane, and lane 1's on the north edge with its pins facing south. Both
# are at the east end, beside the correction logic and the east pins.
set srams [instances_of_master $tail_sram]
if {[llength $srams] != 2} {
  error "expected two $tail_sram instances, found [llength $srams]"
}
lassign $srams lane0_sram lane1_sram
set sram_x [expr {$core_urx - $tail_sram_width}]
place_macro -macro_name [$lane0_sram getName] -exact -orientation MX \
  -location [list $sram_x $partition_margin_y]
place_macro -macro_name [$lane1_sram getName] -exact -orientation R0 \
  -location [list $sram_x [expr {$core_ury - $tail_sram_height}]]
foreach sram $srams {
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# West pins
# Each lane's sample word sits beside its half of the rows, the phase
# between them, and each chain's scan pair beside its band.
set pitch [expr {4 * 0.42}]
set samples [port_names {smp_data[*]}]
place_port_group [lrange $samples 0 12] Metal3 west 0 [expr {$partition_margin_y + 0.25 * $core_h}] $pitch
place_port_group [lrange $samples 13 end] Metal3 west 0 [expr {$partition_margin_y + 0.75 * $core_h}] $pitch
place_port_group [port_names {smp_phase[*]}] Metal3 west 0 [expr {0.5 * $partition_h}] $pitch

set scan_in [port_names {scan_in[*]}]
set scan_out [port_names {scan_out[*]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set center [expr {$partition_margin_y + ($chain + 0.5) * $core_h / $chain_count}]
  place_port_group [list [lindex $scan_in $chain] [lindex $scan_out $chain]] Metal3 west 0 $center $pitch
}

# East pins
# The rest face the hub, low on the edge but clear of lane 0's memory, so
# that u_part3's nets reach the hub down the strip beside it.
# The reset ports of release 1.5 follow the group, so that every older pin
# keeps its place.
set west_ports [concat $samples [port_names {smp_phase[*]}] $scan_in $scan_out]
set added_ports {rst_core_sync_n rst_core_clr_n}
set east_ports {}
foreach name [port_names *] {
  if {[lsearch -exact [concat $west_ports $added_ports] $name] < 0} {
    lappend east_ports $name
  }
}
set east_start [expr {$partition_margin_y + $tail_sram_height + $sram_halo + 10.0}]
set east_center [expr {$east_start + 0.5 * ([llength $east_ports] - 1) * $pitch}]
place_port_group $east_ports Metal3 east $partition_w $east_center $pitch
set added_center [expr {$east_start + ([llength $east_ports] + 0.5) * $pitch}]
place_port_group $added_ports Metal3 east $partition_w $added_center $pitch

# Synthesis buffers
# Placement strips the synthesized buffer trees and builds its own, so they
# go here, before the area of the floorplan is counted. Buffers at ports
# stay, since placement keeps them too.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] == 0} {
  error "no synthesis buffer to remove"
}
remove_buffers {*}$buffers
puts "synthesis buffers removed: [llength $buffers]"

# Scan flops
# Swapped before the grid is built, with every SCE on scan_en. Stitching
# waits for the first global placement.
puts "scan flops swapped: [swap_scan_flops $::scan_twins scan_en]"

write_stage 1_floorplan
