# laholm_tpg scan chains
# The top's own flops only: the partitions stitch theirs. Chains never mix
# clocks, because the approved list has no lockup latch. Bands run
# south to north, so every chain starts and ends at the south edge.

set domains [dict create clk_core {} clk_dl {}]
foreach flop [scan_flops [dict values $::scan_twins]] {
  set source [clock_source_port $flop CLK]
  if {![dict exists $domains $source]} {
    error "[$flop getName] is clocked from '$source'"
  }
  dict lappend domains $source $flop
}

set first_stages {}
foreach flop [scan_flops [dict values $::scan_twins]] {
  if {[string match $synchronizer_first_stage [$flop getName]]} {
    lappend first_stages $flop
  }
}

set lengths {}
foreach {clock chain_ports} [list clk_core $core_chains clk_dl $dl_chains] {
  set chains [order_scan_chains [dict get $domains $clock] [llength $chain_ports] x]
  foreach chain $chains number $chain_ports {
    set chain [keep_off_chain_end $chain $first_stages]
    connect_scan_chain $chain "scan_in\[$number\]" "scan_out\[$number\]"
    lappend lengths [llength $chain]
  }
}
puts "scan chains: [llength $first_stages] synchronizer first stages, lengths $lengths"
set ::stage_figures(scan_flops) [tcl::mathop::+ {*}$lengths]
set ::stage_figures(scan_longest_chain) [tcl::mathfunc::max {*}$lengths]
