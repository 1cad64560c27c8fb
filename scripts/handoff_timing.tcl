# The top timed in plain OpenSTA from the hand-off folder and the kit alone,
# one mode and corner a session

set handoff $::env(HANDOFF)
set kit $::env(KIT)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set top laholm_tpg
set partition tpg_partition

array set sram_corner {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

# Cells and memories
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}

# The partition's view of the same mode
if {$mode eq "func"} {
  read_liberty $handoff/$partition/${partition}_$corner.lib
} else {
  read_liberty $handoff/$partition/${partition}_${mode}_$corner.lib
}

# Netlist, wires and constraints
read_verilog $handoff/$top/$top.v
link_design $top
read_spef $handoff/$top/$top.spef
read_sdc $handoff/$top/$top.$mode.$corner.sdc

report_checks -path_delay max -group_path_count 3 -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
check_setup -verbose -unconstrained_endpoints >> $report
report_clock_latency >> $report

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "FAIL handoff timing $mode $corner: no constrained path"
  exit 1
}
puts [format "handoff timing %s %s setup %.3f hold %.3f" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
foreach {side name} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts "worst $name path: [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
}
