# tpg_partition clock tree and hold repair
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_corners [list $tail_sram]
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

# Tree
# The kit's fanout limit of 8 binds clock nets too, and clock nets take
# only buffers and inverters of drive 4 and up.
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

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
estimate_parasitics -placement

# Tail memories
# An SRAM input holds for about 1.0 ns at the slow corner, against 0.3 ns
# of clock to output from its port register, so each SRAM's clock is taken
# 0.5 to 0.7 ns ahead of its port registers, paid from the read path. The
# SRAM's clock gate sits too low in the tree for that, so the SRAM gets a
# copy of the gate, clocked higher up. Equivalence accepts the copies.
set lane 0
foreach sram [instances_of_master $tail_sram] {
  set lead [clone_gate_early $sram A_CLK {0.5 0.7}]
  puts "[$sram getName]: clock [format %.3f $lead] ns ahead of its branch"
  set ::stage_figures(sram_clock_lead_lane${lane}_ns) [format %.3f $lead]
  incr lane
}
detailed_placement
estimate_parasitics -placement

# scan_en distribution
# Built once the tree has moved the clock gates to their registers. Leaves
# of six loads within 80 um keep two of the kit's eight free for a spare
# flop that a metal fix stitches in later. The root is a buf_16: with the
# reset copy's scan flop it drives eight branches across the partition,
# and a buf_8 gave 0.54 ns of slew at the farthest.
set scan_enable [scan_enable_net scan_en]
build_scan_enable_tree $scan_enable 6 8 {{sg13g2_buf_2 80} {sg13g2_buf_4 400} {sg13g2_buf_8 100000} {sg13g2_buf_16 100000}} scan_enable
$scan_enable setDoNotTouch 1
set ::stage_figures(scan_enable_worst_loads) [check_scan_enable_tree scan_enable 8]

# Reset distribution
# The copy sits at the centre of the partition's flops, and its run flag,
# clear and bypass come from the east pins through repeaters.
set reset_levels {{sg13g2_buf_2 80} {sg13g2_buf_4 400} {sg13g2_buf_8 100000}}
foreach {region counts} [build_reset_trees $reset_levels $reset_levels 1] {
  set ::stage_figures(reset_tree_${region}_levels) [llength $counts]
}
lassign [check_reset_trees 6 8] ::stage_figures(reset_worst_leaf_loads) ::stage_figures(reset_worst_branch_loads)
detailed_placement
estimate_parasitics -placement

# Hold at both corners, with margin for the SRAM inputs, then in shift
# mode as well. Shift gets a smaller margin: its paths are register to
# register on a 40 ns clock, and 0.1 ns there doubled the hold cells.
repair_timing -hold -hold_margin 0.1
add_shift_mode $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 0.03
repair_timing -setup
detailed_placement
check_placement -verbose
check_supply_pins
check_clock_cells {clk_core}
check_constraints
estimate_parasitics -placement

note_repair_figures

write_stage 4_cts
report_stage 4_cts
