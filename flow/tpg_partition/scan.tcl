# tpg_partition scan chains
# Every flop of the partition is on clk_core. Chains run east and back
# west inside one band of rows each, so scan_in[i] and scan_out[i] sit on
# the west edge beside band i.

set flops [scan_flops [dict values $::scan_twins]]
foreach flop $flops {
  set source [clock_source_port $flop CLK]
  if {$source ne "clk_core"} {
    error "[$flop getName] is clocked from '$source', not clk_core"
  }
}

set scan_in [port_names {scan_in[*]}]
set scan_out [port_names {scan_out[*]}]
set chains [order_scan_chains $flops $chain_count y]
set lengths {}
foreach chain $chains in_port $scan_in out_port $scan_out {
  connect_scan_chain $chain $in_port $out_port
  lappend lengths [llength $chain]
}
puts "scan chains: [llength $flops] flops, lengths $lengths"
set ::stage_figures(scan_flops) [llength $flops]
set ::stage_figures(scan_longest_chain) [tcl::mathfunc::max {*}$lengths]
