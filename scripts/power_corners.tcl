# Workload power of one level at one corner, from the routed netlist, its parasitics and the workload's activity

proc fail {text} {
  puts "FAIL power corners $::env(LEVEL) $::env(CORNER): $text"
  exit 1
}

foreach input {NETLIST SPEF SDC ACTIVITY} {
  if {![file exists $::env($input)]} {
    fail "$input is missing ($::env($input))"
  }
}

# The timer links a netlist only on a technology, so the LEF views come first.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# Clocks, drives and loads of functional mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# activity
# A name is the pin's full name with its escapes dropped and '.' for the
# hierarchy divider, as the activity file writes it.
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set annotated 0
set unannotated {}
set used [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  set name [activity_name $pin]
  if {![dict exists $activity $name]} {
    lappend unannotated [get_full_name $pin]
    continue
  }
  lassign [dict get $activity $name] density duty
  # The file counts transitions a second, the timer a nanosecond.
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  dict set used $name 1
  incr annotated
}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {![dict exists $activity $name]} continue
  dict set used $name 1
  if {[get_property $port direction] ne "input" || [llength [get_clocks -quiet $name]]} continue
  lassign [dict get $activity $name] density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}

# power
# Blocks (the partitions at the top) are reported on their own, so that the
# caller can put each partition's own result in their place.
set blocks {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {$cell eq $::env(BLOCK)} {
    lappend blocks $instance
  }
}
report_power -digits 8 -format json > $::env(OUTPUT).design.json
if {[llength $blocks]} {
  report_power -instances $blocks -digits 8 -format json > $::env(OUTPUT).blocks.json
}

set file [open $::env(OUTPUT) w]
puts $file "annotated\t$annotated"
puts $file "unannotated\t[llength $unannotated]"
puts $file "unused\t[expr {[dict size $activity] - [dict size $used]}]"
puts $file "blocks\t[llength $blocks]"
foreach name [lrange [lsort $unannotated] 0 9] {
  puts $file "unannotated_pin\t$name"
}
set unused {}
foreach name [dict keys $activity] {
  if {![dict exists $used $name]} {
    lappend unused $name
  }
}
foreach name [lrange [lsort $unused] 0 9] {
  puts $file "unused_name\t$name"
}
close $file
puts "power corners $::env(LEVEL) $::env(CORNER): $annotated pins annotated, [llength $unannotated] not"
