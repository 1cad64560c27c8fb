# laholm_tpg floorplan
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_kit_views slow [list $frame_sram_64 $frame_sram_32]
read_lef $partition_views/$partition.lef
read_liberty $partition_views/${partition}_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
check_constraints [list "$synchronizer_first_stage/D"]
set_kit_dont_use

# The partition's abstract must be the block this outline was sized for
set partition_master [[ord::get_db] findMaster $partition]
set lef_w [ord::dbu_to_microns [$partition_master getWidth]]
set lef_h [ord::dbu_to_microns [$partition_master getHeight]]
if {abs($lef_w - $partition_w) > 0.01 || abs($lef_h - $partition_h) > 0.01} {
  error "$partition abstract is $lef_w x $lef_h, the outline expects $partition_w x $partition_h"
}

# Outline
# An L: the link serializer and PLL take the north-east corner above
# corner_y and east of corner_x.
set die [list 0 0 $chip_w 0 $chip_w $corner_y $corner_x $corner_y $corner_x $chip_h 0 $chip_h]
set core_llx $chip_margin_x
set core_lly $chip_margin_y
set core_urx [expr {$chip_w - $chip_margin_x}]
set core_ury [expr {$chip_h - $chip_margin_y}]
set notch_x [expr {$corner_x - $chip_margin_x}]
set notch_y [expr {$corner_y - $chip_margin_y}]
set core [list $core_llx $core_lly $core_urx $core_lly $core_urx $notch_y \
  $notch_x $notch_y $notch_x $core_ury $core_llx $core_ury]
initialize_floorplan -site CoreSite -die_area $die -core_area $core
make_kit_tracks

# Partitions
# A column on the west side, u_part0 at the south, each beside its own
# sample pins. The west strip holds the input registers.
set partitions [instances_of_master $partition]
if {[llength $partitions] != 4} {
  error "expected four $partition instances, found [llength $partitions]"
}
set column_x $west_strip
set index 0
foreach block $partitions {
  set y [expr {$core_lly + $index * ($partition_h + $channel)}]
  place_macro -macro_name [$block getName] -exact -orientation R0 -location [list $column_x $y]
  $block setPlacementStatus FIRM
  incr index
}
set hub_x [expr {$column_x + $partition_w}]

# Frame memories
# The 512x64 is flush with the south edge at the east end, mirrored so that
# its pins face north. The 512x32 sits above its west end with its pins
# facing south, and the band between them holds the shared address, the
# port registers and their hold buffers.
set frame_64 [instances_of_master $frame_sram_64]
set frame_32 [instances_of_master $frame_sram_32]
if {[llength $frame_64] != 1 || [llength $frame_32] != 1} {
  error "expected one $frame_sram_64 and one $frame_sram_32"
}
set frame_x [expr {$core_urx - $frame_sram_64_width}]
place_macro -macro_name [[lindex $frame_64 0] getName] -exact -orientation MX \
  -location [list $frame_x $core_lly]
place_macro -macro_name [[lindex $frame_32 0] getName] -exact -orientation R0 \
  -location [list $frame_x [expr {$core_lly + $frame_sram_height + $frame_band}]]
foreach sram [concat $frame_64 $frame_32] {
  $sram setPlacementStatus FIRM
}

# Keep-outs
# Rows stop just short of the partitions. The memories get a wider halo,
# and the channels between partitions stay clear of logic, apart from what
# the clock tree to the west strip needs.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach sram [concat $frame_64 $frame_32] {
  add_block_halo $sram $sram_halo
}
for {set index 0} {$index < 3} {incr index} {
  set bottom [expr {$core_lly + $index * ($partition_h + $channel) + $partition_h}]
  create_blockage -soft -region [list $column_x $bottom $hub_x [expr {$bottom + $channel}]]
}

# West pins
# Sample word w goes to lane w mod 2 of partition w/2, so each bit sits
# level with the partition pin that its input register drives. The
# partitions' scan pins sit level with their own pins.
set pitch [expr {4 * 0.42}]
proc partition_pin_y {block pin} {
  set box [[[$block getMaster] findMTerm $pin] getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  return [ord::dbu_to_microns [expr {[lindex [$block getOrigin] 1] + $center}]]
}
for {set word 0} {$word < 8} {incr word} {
  set block [lindex $partitions [expr {$word / 2}]]
  set lane [expr {$word % 2}]
  for {set bit 0} {$bit < 13} {incr bit} {
    set y [partition_pin_y $block "smp_data\[[expr {13 * $lane + $bit}]\]"]
    place_port_group [list "smp_data\[[expr {13 * $word + $bit}]\]"] Metal3 west 0 $y 0
  }
}
foreach block $partitions {
  foreach iterm [$block getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      place_port_group [list [$bterm getName]] Metal3 west 0 [partition_pin_y $block $pin] 0
    }
  }
}
place_port_group [port_names smp_mark] Metal3 west 0 [expr {0.5 * $chip_h}] $pitch

# Pins facing the neighbour
# The frame and clk_core leave from its south edge, and the readout and
# downlink from the foot of its west edge, both next to the inner corner.
set corner_pitch [expr {4 * 0.48}]
set frame_ports [concat [port_names {trg_data[*]}] [port_names trg_first] [port_names clk_core]]
place_port_group $frame_ports Metal4 north $corner_y \
  [expr {$corner_x + 20.0 + 0.5 * [llength $frame_ports] * $corner_pitch}] $corner_pitch
set readout_ports [concat [port_names {ro_*}] [port_names {dl_*}] [port_names clk_dl]]
place_port_group $readout_ports Metal3 east $corner_x \
  [expr {$corner_y + 20.0 + 0.5 * [llength $readout_ports] * $pitch}] $pitch

# South pins
# Resets, scan controls and the top's own chains, under the hub west of
# the frame memories.
set south_ports [concat [port_names {rst_*}] [port_names scan_en] [port_names test_mode]]
foreach chain [concat $core_chains $dl_chains] {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_port_group $south_ports Metal4 south 0 [expr {0.5 * ($hub_x + $frame_x)}] $corner_pitch

# Every port must have its place by now
foreach name [port_names *] {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[llength [$bterm getBPins]] == 0} {
    error "port $name has no pin"
  }
}

# Scan flops
puts "scan flops swapped: [swap_scan_flops $::scan_twins scan_en]"

write_stage 1_floorplan
