# tpg_partition clock tree and hold repair
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_corners [list $tail_sram]
read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC)
set_kit_dont_use
set_kit_wire_values

# Tree
# The kit's fanout limit of 8 binds clock nets too, and clock nets take
# only buffers and inverters of drive 4 and up.
clock_tree_synthesis -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Tail memories
# An SRAM input holds for about 1.0 ns at the slow corner, against 0.3 ns
# of clock to output from its port register. Each SRAM's clock is taken
# 0.5 to 0.7 ns ahead of its port registers, paid from the read path.
foreach sram [instances_of_master $tail_sram] {
  set lead [clone_gate_early $sram A_CLK 0.6]
  puts "[$sram getName]: clock [format %.3f $lead] ns ahead of its branch"
  set ::stage_figures(sram_clock_lead_ns) [format %.3f $lead]
}
detailed_placement
estimate_parasitics -placement

# Hold at both corners, with margin for the SRAM inputs, then setup
repair_timing -hold -hold_margin 0.1
repair_timing -setup
detailed_placement
check_placement -verbose
check_supply_pins
check_clock_cells {clk_core}
check_constraints
estimate_parasitics -placement

set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr hold_count
  }
}
set ::stage_figures(hold_buffers) $hold_count
set ::stage_figures(hold_buffer_area_um2) [format %.0f $hold_area]
foreach corner {slow fast} {
  set ::stage_figures(hold_${corner}_ns) [format %.3f [sta::worst_slack -min -corner $corner]]
}

write_stage 4_cts
report_stage 4_cts
