# Flat timing of the top with the partitions' own netlists and parasitics

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "FAIL flat timing: no routed database, $::env($name) is missing"
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design laholm_tpg

# Each copy of the partition gets its own annotation of the one SPEF
read_spef $::env(TOP_SPEF)
set copies [get_cells -quiet u_part*]
if {[llength $copies] != 4} {
  error "FAIL flat timing: [llength $copies] partitions linked"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure on the built tree only, so the wires come first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set name "$::env(MODE) $::env(CORNER)"
puts [format "flat timing %s: worst setup %.3f ns, worst hold %.3f ns" $name $setup $hold]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
if {$setup < 0.0 || $hold < 0.0} {
  error [format "FAIL flat timing %s: setup %.3f ns, hold %.3f ns" $name $setup $hold]
}
puts "flat timing $name: PASS"
