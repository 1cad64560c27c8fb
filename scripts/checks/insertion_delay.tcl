# Clock insertion delay through both levels at the slow corner

set limit 5.1

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc latest_arrival {pins} {
  set latest 0.0
  set where ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      error "FAIL insertion delay: no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set where [get_full_name $pin]
    }
  }
  return [list $latest $where]
}

# The partition session writes the latest arrival at any of its register
# clock pins. The top session adds it to the arrival at each partition's
# clock pin, which counts the pin's own slew only through the view.
set failures {}
if {$::env(LEVEL) eq "partition"} {
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    error "FAIL insertion delay: no register clock pins"
  }
  lassign [latest_arrival $pins] latest where
  puts [format "insertion delay: partition, %d clock pins, latest %.3f ns at %s" [llength $pins] $latest $where]
  set file [open $::env(FIGURE) w]
  puts $file $latest
  close $file
} else {
  set file [open $::env(FIGURE)]
  set inside [string trim [read $file]]
  close $file
  set partition_pins [get_pins -quiet {u_part*/clk_core}]
  if {[llength $partition_pins] != 4} {
    error "FAIL insertion delay: [llength $partition_pins] partition clock pins"
  }
  set worst 0.0
  foreach pin $partition_pins {
    set arrival [get_property $pin arrival_max_rise]
    set through [expr {$arrival + $inside}]
    set worst [expr {max($worst, $through)}]
    puts [format "insertion delay: %s %.3f ns + %.3f ns inside = %.3f ns" [get_full_name $pin] $arrival $inside $through]
  }
  if {$worst > $limit} {
    lappend failures [format "through the partitions %.3f ns" $worst]
  }

  # the top's own registers and memories, partitions aside
  foreach clock {clk_core clk_dl} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match u_part* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    lassign [latest_arrival $pins] latest where
    puts [format "insertion delay: top %s, %d clock pins, latest %.3f ns at %s" $clock [llength $pins] $latest $where]
    if {$latest > $limit} {
      lappend failures [format "top %s %.3f ns" $clock $latest]
    }
  }
  puts [format "insertion delay: worst through both levels %.3f ns (limit %.1f ns)" $worst $limit]
  if {[llength $failures] > 0} {
    error "FAIL insertion delay over $limit ns: [join $failures {, }]"
  }
  puts "insertion delay: PASS"
}
