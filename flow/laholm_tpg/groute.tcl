# laholm_tpg global route, repair on global routes, antennas and fill
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_top_corners
read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_wire_values

# Diodes at the partitions' pins
# The partition's abstract carries no antenna values, so a long top-level
# wire into one of its inputs, or out of one of its outputs into a gate
# here, can break the antenna rule inside the partition's GDS unseen. Each
# partition input and each gate that a partition output drives gets a
# diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net near} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_diode_$::diodes"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  set box [$near getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach part [instances_of_master $partition] {
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $iterm
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        add_diode $net $sink
      }
    }
  }
}
puts "partition pin diodes: $diodes"
set ::stage_figures(partition_pin_diodes) $diodes
global_connect
detailed_placement

# Global route
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/5_grt_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
# Hold keeps the clock stage's margins: 0.1 ns for the SRAM inputs in
# functional mode, 0.03 ns elsewhere.
global_route -start_incremental
repair_design
repair_timing -setup
set_macro_hold_uncertainty [list $frame_sram_64 $frame_sram_32] A_CLK [expr {0.05 + 0.07}]
repair_timing -hold -hold_margin 0.03
add_shift_mode $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.03

# Scan inputs on wires
# The shift repair above ran without wires and missed the skew into each chain's
# first flop. Here it has them, and that flop gets 0.03 ns more for the fill's coupling.
estimate_parasitics -global_routing
set_mode shift
foreach chain [concat $core_chains $dl_chains] {
  foreach pin [get_pins -quiet [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only -flat]] {
    set_clock_uncertainty -hold [expr {0.05 + 0.03}] [get_pins [get_full_name [$pin instance]]/CLK]
  }
}
set_mode func
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_antennas -report_file $::env(BUILD_DIR)/5_grt_antenna.rpt

# Fill
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supply_pins
check_constraints [list "$synchronizer_first_stage/D"]

estimate_parasitics -global_routing
note_repair_figures
write_stage 5_grt
report_stage 5_grt

# Strip s
# The east nets of u_part3 and the readout and downlink nets run down the
# strip between u_part3 and the neighbour to the hub (DR-8). Its use is
# counted on the upright layers at each gcell row, against their tracks
# after the global router's adjustments.
write_guides $::env(BUILD_DIR)/5_grt.guide
set strip_west [expr {$west_strip + $partition_w}]
exec $::env(PYTHON) $::env(FLOW_DIR)/lib/strip_usage.py $::env(BUILD_DIR)/5_grt.guide --name s \
  --x $strip_west $corner_x --y $corner_y $chip_h \
  --layer Metal2:0.48:$::kit_layer_adjustment(Metal2) --layer Metal4:0.48:$::kit_layer_adjustment(Metal4) \
  > $::env(BUILD_DIR)/5_grt_strip_s.rpt
puts [exec tail -n 1 $::env(BUILD_DIR)/5_grt_strip_s.rpt]
