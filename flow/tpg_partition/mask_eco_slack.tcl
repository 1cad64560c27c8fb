# tpg_partition release 1.3.1: worst slack through each net that the change
# taps, on release 1.3's layout or on the changed one
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_corners [list $tail_sram]
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
read_spef $::env(SPEF)

proc through_slack {net side} {
  set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set names [split [string trim [read [open $::env(NETS)]]] \n]
set out [open $::env(OUT) w]
foreach name $names {
  set net [get_nets [string map {\\ {}} $name]]
  if {[llength $net] != 1} {
    error "net $name not found"
  }
  puts $out [format "%-44s %8s %8s" $name [through_slack $net max] [through_slack $net min]]
}
close $out
puts "slack through [llength $names] nets: $::env(OUT)"
