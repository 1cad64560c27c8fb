# tpg_partition release 1.3.1: the channel mask, in metal from the spares
source $::env(FLOW_DIR)/tpg_partition/setup.tcl
source $::env(FLOW_DIR)/lib/mask_eco.tcl

read_kit_corners [list $tail_sram]
read_db $::env(BUILD_DIR)/start.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
set_kit_dont_use
set_kit_wire_values
set build_dir $::env(BUILD_DIR)
set ::eco_setup_margin 0.0
set ::eco_hold_margin 0.0

# Nets of release 1.3 that the change taps, each held to its driver
#   lane write strobes of LANE_CTRL, low while written: the RUN flops' mux selects
#   addr[6:4] == 0 and addr[3:0] == 0, the halves of the offset decode, held
#   to their gates two levels deep (equivalence proves the whole function)
#   the read data of bits 3..1 ahead of their registers
set write_strobe {0 _16510_ 1 _16505_}
expect_driver _16510_ sg13g2_nand3_1 {B _00690_ C _01044_}
expect_driver _16505_ sg13g2_nand3_1 {B _00690_ C _00843_}
expect_driver _00690_ sg13g2_and2_1 {A _00311_ B _00688_}
expect_driver _00311_ sg13g2_nor2_1 {A cfg_addr_q[5] B cfg_addr_q[6]}
expect_driver _00688_ sg13g2_nor2_1 {A cfg_addr_q[4] B cfg_addr_q[6]}
expect_driver _01044_ sg13g2_inv_2 {A _01043_}
expect_driver _01043_ sg13g2_or2_1 {A _00841_ B net547}
foreach lane {0 1} {
  set run [inst_named "g_lane\[$lane\].u_lane.u_regs.run\$_DFFE_PN0P_"]
  set strobe [dict get $write_strobe $lane]
  expect_driver [[pin_net $run D] getName] sg13g2_mux2_1 [list S $strobe]
}
set read_data {1 _01603_ 2 _01691_ 3 _01958_}
dict for {bit net} $read_data {
  set flop [inst_named "cfg_rdata\[$bit\]\$_DFF_PN0_"]
  if {[[pin_net $flop D] getName] ne $net} {
    error "cfg_rdata\[$bit\] is not fed by $net"
  }
}

# Decision flag of each lane into the output register: the found flop's D
# net and every other net that gates an energy bit by the same flag
proc keep_nets {lane} {
  set found [inst_named "g_lane\[$lane\].u_lane.found\$_DFF_PN0_"]
  set nets [list [pin_net $found D]]
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [inst_named "g_lane\[$lane\].u_lane.energy\[$bit\]\$_DFF_PN0_"]
    set gate [[net_driver [pin_net $flop D]] getInst]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[string match "*u_correct.energy_d*" [$net getName]]} {
        continue
      }
      set driver [[net_driver $net] getInst]
      # an inverted copy of a flag net is fed through with that net's loads
      if {[is_repeater $driver] && [pin_net $driver A] in $nets} {
        continue
      }
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Start on extracted wires
eco_extract mask_eco_before
set before_figures [eco_figures]
set before [eco_snapshot]
set wires_before [wire_signatures]
set watched {}
foreach lane {0 1} {
  lappend watched "g_lane\[$lane\].u_lane.found\$_DFF_PN0_/D"
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend watched "g_lane\[$lane\].u_lane.energy\[$bit\]\$_DFF_PN0_/D"
  }
}
foreach bit {1 2 3} {
  lappend watched "cfg_rdata\[$bit\]\$_DFF_PN0_/D"
}
set slack_before {}
foreach pin $watched {
  dict set slack_before $pin [list [endpoint_slack $pin max] [endpoint_slack $pin min]]
}

global_route -start_incremental

# Mask registers of each lane in its control island: MASK[j] held by a
# MUX2 on the RUN write strobe, reset with the lane, on a scan chain
set islands {0 {control lane0_control select lane0_tail} 1 {control lane1_control select lane1_control}}
set select_index {0 {0 1} 1 {3 4}}
set masks {}
foreach lane {0 1} {
  set control [dict get $islands $lane control]
  set flops {}
  for {set j 0} {$j < 3} {incr j} {
    set name "g_lane\[$lane\].u_lane.u_regs.mask\[$j\]"
    set flop [take_spare $control sdfrbpq_1 $j "$name\$_DFFE_PN0P_"]
    set q [drive $flop Q $name]
    set hold [take_spare $control mux2_1 $j]
    set point [inst_center $hold]
    lassign [nearest_copy "cfg_wdata_q\[[expr {$j + 1}]\]" $point] data_net data_distance
    hook $hold A0 $data_net
    hook $hold A1 $q
    hook $hold S [net_named [dict get $write_strobe $lane]]
    hook $flop D [drive $hold X "eco_mask_next_${lane}_$j"]
    eco_note [format "lane %d MASK\[%d\]: data from %s (%.1f um)" $lane $j [$data_net getName] \
      [ord::dbu_to_microns $data_distance]]
    lappend flops $flop
    dict set masks $lane $j $q
  }
  set point [centroid $flops]
  set reset [leaf_for RESET_B $point 3 100 $control buf_2]
  set scan_enable [leaf_for SCE $point 3 100 $control buf_4]
  foreach flop $flops {
    hook $flop RESET_B $reset
    hook $flop SCE $scan_enable
  }
  stitch $flops $point
}

set ::gate_index 0

# Channel select by the decision's phase (the tail address bits 5..4) and
# the report gate: keep & ~masked, on every net of the lane's flag
foreach lane {0 1} {
  set island [dict get $islands $lane select]
  lassign [dict get $select_index $lane] first second
  set pick [take_spare $island mux2_1 $first]
  hook $pick A0 [dict get $masks $lane 0]
  hook $pick A1 [dict get $masks $lane 1]
  hook $pick S [net_named "g_lane\[$lane\].u_lane.u_tail.ram_addr\[4\]"]
  set picked [drive $pick X "eco_mask_pick_$lane"]
  set last [take_spare $island mux2_1 $second]
  hook $last A0 $picked
  hook $last A1 [dict get $masks $lane 2]
  hook $last S [net_named "g_lane\[$lane\].u_lane.u_tail.ram_addr\[5\]"]
  set masked [drive $last X "eco_masked_$lane"]

  # one NOR2 for each net of the flag, so that none drives more loads than before
  set flags [keep_nets $lane]
  set invert [take_spare config inv_2 $lane]
  set keep_n [drive $invert Y "eco_keep_n_$lane"]
  set copy 0
  foreach flag $flags {
    set gate [take_spare config nor2_1 $::gate_index]
    incr ::gate_index
    move_loads $flag [drive $gate Y "eco_keep_${lane}_$copy"]
    hook $gate A $keep_n
    hook $gate B $masked
    incr copy
  }
  hook $invert A [lindex $flags 0]
  eco_note "lane $lane report gate on [join [lmap flag $flags {$flag getName}] {, }]"
}

# Read-back of MASK in LANE_CTRL bits 3..1: a read of offset 0 selects the
# lane's mask bit in place of the old read data, which is 0 there
set decode_high [take_spare cover8 nand2_1 0]
hook $decode_high A [net_named _00690_]
hook $decode_high B [net_named _01044_]
set offset_n [drive $decode_high Y eco_read_ctrl_offset_n]
set read_invert [take_spare cover8 inv_2 0]
lassign [nearest_copy cfg_read_q [inst_center $read_invert]] read_net
hook $read_invert A $read_net
set read_n [drive $read_invert Y eco_read_n]
set decode [take_spare cover8 nor2_1 0]
hook $decode A $offset_n
hook $decode B $read_n
set read_ctrl [drive $decode Y eco_read_ctrl]

proc lane_pick {island index bit masks} {
  set pick [take_spare $island mux2_1 $index]
  lassign [nearest_copy "cfg_addr_q\[7\]" [inst_center $pick]] lane_net
  hook $pick A0 [dict get $masks 0 [expr {$bit - 1}]]
  hook $pick A1 [dict get $masks 1 [expr {$bit - 1}]]
  hook $pick S $lane_net
  return [drive $pick X "eco_rdata_mask_$bit"]
}

# bit 3: AOI21 and an inverter
set mask_bit [lane_pick cover8 0 3 $masks]
set term [take_spare cover8 a21oi_1 0]
hook $term A1 $read_ctrl
hook $term A2 $mask_bit
hook $term B1 [net_named [dict get $read_data 3]]
set out [take_spare cover8 inv_2 1]
hook $out A [drive $term Y eco_rdata_n_3]
hook [inst_named "cfg_rdata\[3\]\$_DFF_PN0_"] D [drive $out Y eco_rdata_3]

# bit 2: two NAND2 and an inverter
set mask_bit [lane_pick cover8 1 2 $masks]
set term [take_spare cover8 nand2_1 1]
hook $term A $read_ctrl
hook $term B $mask_bit
set old_n [take_spare cover8 inv_2 2]
hook $old_n A [net_named [dict get $read_data 2]]
set out [take_spare cover8 nand2_1 2]
hook $out A [drive $old_n Y eco_rdata_old_n_2]
hook $out B [drive $term Y eco_rdata_term_n_2]
hook [inst_named "cfg_rdata\[2\]\$_DFF_PN0_"] D [drive $out Y eco_rdata_2]

# bit 1: a MUX2 in the configuration island
set mask_bit [lane_pick config 0 1 $masks]
set out [take_spare config mux2_1 1]
hook $out A0 [net_named [dict get $read_data 1]]
hook $out A1 $mask_bit
hook $out S $read_ctrl
hook [inst_named "cfg_rdata\[1\]\$_DFF_PN0_"] D [drive $out X eco_rdata_1]

# Reroute of the touched nets only
eco_reroute $build_dir
run_mask_eco_checks $design {clk_core} $before $wires_before $before_figures $slack_before $watched
