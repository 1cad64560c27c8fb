# laholm_tpg clock trees and hold repair
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl

read_kit_corners [list $frame_sram_64 $frame_sram_32]
read_lef $partition_views/$partition.lef
read_liberty -corner slow $partition_views/${partition}_slow_1p08V_125C.lib
read_liberty -corner fast $partition_views/${partition}_fast_1p32V_m40C.lib
read_db $::env(BUILD_DIR)/3_spares.odb
read_sdc -mode func $::env(SDC)
set_kit_dont_use
set_kit_wire_values

# The SRAM clock gates' copies join scan_en, which gets its tree below
[scan_enable_net scan_en] setDoNotTouch 0

# Reset copies
# Each copy goes back to the centre of its region's flops, which
# placement has moved, before its clock pin joins a leaf.
foreach copy [reset_copies] {
  place_reset_copy $copy
}
detailed_placement

# Trees
# Each partition's clock pin carries the latency of its own tree from its
# timing view, and the top's tree is balanced to it, so that the west
# strip's sample registers and the partitions' input registers are clocked
# together.
clock_tree_synthesis -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set_propagated_clock [all_clocks]

# Spare flops are kept from removal once the tree, which refuses kept sinks,
# stands.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
estimate_parasitics -placement

# Frame memories
# Their clocks are ungated, so each is moved up its branch to 0.5 to 0.7 ns
# ahead of its port registers, or as far as the branch goes.
foreach sram [concat [instances_of_master $frame_sram_64] [instances_of_master $frame_sram_32]] {
  set lead [take_clock_early $sram A_CLK {0.5 0.7}]
  puts "[$sram getName]: clock [format %.3f $lead] ns ahead of its branch"
  set ::stage_figures(sram_clock_lead_ns_[[$sram getMaster] getName]) [format %.3f $lead]
}
estimate_parasitics -placement

# scan_en distribution
# Built once the tree has moved the clock gates to their registers. Leaves
# of six loads within 80 um keep two of the kit's eight free for a spare
# flop that a metal fix stitches in later.
# Twelve buf_2 at the port buffer delay scan_en past the top's clock
# insertion, so that it holds even when the tester changes it at the clock
# pin's edge. A buf_2 into a buf_2 takes about 0.05 ns at the fast corner,
# and the tree without them was 0.26 ns short there. Three buf_16 after
# them repeat the wire to the root, up to a millimetre long.
set scan_enable [scan_enable_net scan_en]
build_scan_enable_tree $scan_enable 6 8 {{sg13g2_buf_2 80} {sg13g2_buf_4 400} {sg13g2_buf_8 700} {sg13g2_buf_16 1000}} \
  scan_enable [concat [lrepeat 3 sg13g2_buf_16] [lrepeat 12 sg13g2_buf_2]] 3
$scan_enable setDoNotTouch 1
set ::stage_figures(scan_enable_worst_loads) [check_scan_enable_tree scan_enable 8]

# Reset distribution
# Each copy sits at the centre of its region's flops. The input stage's
# flops line the whole west strip, so the levels above 400 um take wide
# spans and the tree stays within five levels. The generators' outputs and
# the reset ports reach the copies and the partitions' reset pins through
# trees of their own, whose few loads lie far apart, so their leaves gather
# loads within 400 um, with repeaters every 700 um on the way from the
# driver.
set reset_levels {{sg13g2_buf_2 80} {sg13g2_buf_4 400} {sg13g2_buf_8 1000} {sg13g2_buf_16 100000}}
set source_levels {{sg13g2_buf_4 400} {sg13g2_buf_8 1000} {sg13g2_buf_16 100000}}
foreach {region counts} [build_reset_trees $reset_levels $source_levels 4 700] {
  set ::stage_figures(reset_tree_${region}_levels) [llength $counts]
}
lassign [check_reset_trees 6 8] ::stage_figures(reset_worst_leaf_loads) ::stage_figures(reset_worst_branch_loads)

# Tree cells within the spares' reach
# The islands are placed before these trees, whose buffers sit at the
# centres of loads around the empty hub, where no island stands. A tree cell
# farther than 270 um from every island (the spares' reach of 300 um less
# room for legalization) moves straight toward the nearest one.
set ::stage_figures(spare_reach_moved) [pull_into_spare_reach {scan_enable_* rst_*} 270.0]
detailed_placement
estimate_parasitics -placement

# Hold at both corners, then in shift mode as well, with 0.03 ns of margin.
# The frame memories' inputs need 0.1 ns, so their clock pins carry the
# constraints' 0.05 ns of hold uncertainty plus 0.07 ns during the repair.
# A margin of 0.1 ns on every path more than doubled the hold cells.
set_macro_hold_uncertainty [list $frame_sram_64 $frame_sram_32] A_CLK [expr {0.05 + 0.07}]
repair_timing -hold -hold_margin 0.03
add_shift_mode $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.03
repair_timing -setup
detailed_placement
check_placement -verbose
check_supply_pins
check_clock_cells {clk_core clk_dl}
check_constraints [list "$synchronizer_first_stage/D"]
estimate_parasitics -placement

note_repair_figures

write_stage 4_cts
report_stage 4_cts
