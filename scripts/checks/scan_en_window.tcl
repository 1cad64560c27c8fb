# Arrival window and slew of scan_en at every scan-enable pin, shift mode, one corner

set name "$::env(LEVEL) $::env(CORNER)"

proc fail {text} {
  error "FAIL scan_en window $::name: $text"
}

# inputs
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  set inputs [list DATABASE SPEF SDC]
} else {
  set inputs [list TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC]
}
foreach input $inputs {
  if {![info exists ::env($input)] || ![file exists $::env($input)]} {
    fail "$input is missing ([expr {[info exists ::env($input)] ? $::env($input) : {not given}}])"
  }
}
foreach limit {MIN_WINDOW MAX_WINDOW MAX_SLEW} {
  if {![info exists ::env($limit)] || ![string is double -strict $::env($limit)]} {
    fail "no limit $limit"
  }
}
set min_window $::env(MIN_WINDOW)
set max_window $::env(MAX_WINDOW)
set max_slew $::env(MAX_SLEW)

if {![info exists ::env(LIBERTY)] || [llength $::env(LIBERTY)] == 0} {
  fail "no Liberty"
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# The partition alone from its database, the top flat with every partition
# copy annotated from the one partition SPEF
if {"DATABASE" in $inputs} {
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} else {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design laholm_tpg
  read_spef $::env(TOP_SPEF)
  set copies [get_cells -quiet u_part*]
  if {[llength $copies] != 4} {
    fail "[llength $copies] partitions linked"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
  }
}

# Same session settings as the flat timing, so the input budget counts
# from the registers' mean clock arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
  fail "no scan_en port"
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc worst_slew {pin} {
  set slew [get_property $pin slew_max]
  expr {[finite $slew] ? $slew : 0.0}
}

proc pin_of {instance port} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin name] eq $port} {
      return $pin
    }
  }
  return ""
}

proc cell_of {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  return $cell
}

# scan_en network
# Walk the timing graph from the port through buffers and inverters. Every
# other load ends the walk, so a scan-enable pin is on the network only when
# nothing but buffers and inverters lies between it and the port.
set start [sta::get_port_pin $port]
set network [dict create [get_full_name $start] $start]
set reached [dict create]
set others [dict create]
set diodes 0
set buffers 0
set inverters 0
set depth 0
set front [list $start]
while {[llength $front]} {
  set next {}
  foreach driver $front {
    foreach vertex [$driver vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        set load [$edge to_pin]
        set load_name [get_full_name $load]
        if {[dict exists $network $load_name] || [dict exists $reached $load_name]} continue
        set cell [cell_of $load]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          dict set network $load_name $load
          if {[get_property $cell is_buffer]} { incr buffers } else { incr inverters }
          foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
            dict set network [get_full_name $output] $output
            lappend next $output
          }
        } elseif {[get_property $load name] eq "SCE"} {
          dict set reached $load_name $load
        } elseif {$cell ne "" && [llength [get_pins -of_objects [$load instance] -filter "direction == output"]] == 0} {
          incr diodes
        } else {
          dict set others $load_name $load
        }
      }
      $edges finish
    }
  }
  set front $next
  if {[llength $front]} { incr depth }
}

# scan-enable pins
# Spare flops and gates keep SCE on their own ties and are out of the chains,
# so they are counted apart. Arrivals are read only once the timer has run.
sta::worst_slack_cmd max
# A spare that a fix has taken off its tie is checked like any other.
proc on_tie {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match sg13g2_tie* [get_property [$driver instance] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

set spares 0
set pins {}
foreach pin [get_pins -quiet -hierarchical */SCE] {
  if {[get_property $pin is_hierarchical]} continue
  if {[cell_of $pin] eq ""} continue
  if {[regexp {(^|/)spare_[^/]*$} [get_full_name [$pin instance]]] && [on_tie $pin]} {
    incr spares
    continue
  }
  lappend pins $pin
}
if {[llength $pins] == 0} {
  fail "no scan-enable pins"
}

# Worst timed path into a pin, as {slack arrival} in ns, or empty. Only the
# timed paths count, so an arrival that an exception takes out of timing
# (scan_en launched by the other clock, say) sets no window edge.
proc worst_path {pin side} {
  set worst {}
  foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1] {
    set slack [expr {[$end slack] * 1e9}]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $arrival]
    }
  }
  return $worst
}

# per pin
set failures {}
set off_network {}
set no_arrival {}
set no_clock {}
set no_setup {}
set no_hold {}
set rows [dict create]
foreach pin $pins {
  set pin_name [get_full_name $pin]
  if {![dict exists $reached $pin_name]} {
    lappend off_network $pin_name
  }
  if {![finite [get_property $pin arrival_max_rise]] && ![finite [get_property $pin arrival_max_fall]]} {
    lappend no_arrival $pin_name
    continue
  }
  set clock_pin [pin_of [$pin instance] CLK]
  set clocks [expr {$clock_pin ne "" ? [get_property $clock_pin clocks] : {}}]
  if {[llength $clocks] != 1} {
    lappend no_clock $pin_name
    continue
  }
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  if {![finite $clock_early] || ![finite $clock_late]} {
    lappend no_clock $pin_name
    continue
  }
  set clock [expr {($clock_early + $clock_late) / 2}]
  set setup_path [worst_path $pin max]
  set hold_path [worst_path $pin min]
  if {![llength $setup_path]} {
    lappend no_setup $pin_name
  }
  if {![llength $hold_path]} {
    lappend no_hold $pin_name
  }
  if {![llength $setup_path] && ![llength $hold_path]} continue
  set setup ""
  set latest ""
  set late_edge ""
  set hold ""
  set earliest ""
  set early_edge ""
  if {[llength $setup_path]} {
    lassign $setup_path setup latest
    set late_edge [expr {$latest - $clock}]
  }
  if {[llength $hold_path]} {
    lassign $hold_path hold earliest
    set early_edge [expr {$earliest - $clock}]
  }
  set row [list $earliest $latest $clock $early_edge $late_edge $setup $hold [worst_slew $pin]]
  set domain [get_name [lindex $clocks 0]]
  set kind [expr {[string match *slgcp* [get_property [cell_of $pin] name]] ? "gates" : "flops"}]
  dict lappend rows $domain [list $pin_name $kind {*}$row]
}

# Most extreme value of a column, skipping pins that lack it
proc extreme {list index how} {
  set best ""
  foreach item $list {
    set value [lindex $item $index]
    if {$value eq ""} continue
    if {$best eq "" || ($how eq "min" && $value < [lindex $best $index])
        || ($how eq "max" && $value > [lindex $best $index])} {
      set best $item
    }
  }
  return $best
}

proc column {list index how} {
  set item [extreme $list $index $how]
  if {$item eq ""} {
    return "-"
  }
  format %.3f [lindex $item $index]
}

# summary by the flops' clock
# Columns: pins, scan_en arrival, mean clock arrival, window, worst setup
# and hold slack, worst slew at the pins
set all {}
puts [format "scan_en window %s: %d scan-enable pins, %d spare ties left out" $name [llength $pins] $spares]
puts [format "%-9s %6s %5s %8s %8s %7s %7s %8s %8s %8s %8s %7s" clock flops gates "arr min" "arr max" \
  "clk min" "clk max" "win min" "win max" setup hold slew]
foreach domain [lsort [dict keys $rows]] {
  set list [dict get $rows $domain]
  set all [concat $all $list]
  set flops [llength [lsearch -all -index 1 $list flops]]
  set gates [llength [lsearch -all -index 1 $list gates]]
  puts [format "%-9s %6d %5d %8s %8s %7s %7s %8s %8s %8s %8s %7s" $domain $flops $gates \
    [column $list 2 min] [column $list 3 max] [column $list 4 min] [column $list 4 max] \
    [column $list 5 min] [column $list 6 max] [column $list 7 min] [column $list 8 min] [column $list 9 max]]
}

# network
set network_slew 0.0
set network_where ""
dict for {pin_name pin} [dict merge $network $reached] {
  set slew [worst_slew $pin]
  if {$slew > $network_slew} {
    set network_slew $slew
    set network_where $pin_name
  }
}
puts [format "scan_en network %s: %d buffers, %d inverters, %d levels, %d scan-enable pins, %d antenna diodes, %d other loads" \
  $name $buffers $inverters $depth [dict size $reached] $diodes [dict size $others]]
foreach pin_name [lrange [lsort [dict keys $others]] 0 4] {
  puts "  other load: $pin_name"
}

# figures and limits
proc report {what index how limit} {
  set item [extreme $::all $index $how]
  if {$item eq ""} {
    return ""
  }
  set text [format "%s %s: %.3f ns at %s" $what $::name [lindex $item $index] [lindex $item 0]]
  if {$limit ne ""} {
    append text [format ", limit %.3f" $limit]
  }
  puts $text
  return [lindex $item $index]
}

set early [report window 5 min $min_window]
set late [report window 6 max $max_window]
set setup [report "setup slack" 7 min ""]
set hold [report "hold slack" 8 min ""]
set slew [report "slew at the pins" 9 max $max_slew]
puts [format "slew on the network %s: %.3f ns at %s, limit %.3f" $name $network_slew $network_where $max_slew]
set negative_setup 0
set negative_hold 0
foreach item $all {
  if {[lindex $item 7] ne "" && [lindex $item 7] < 0.0} { incr negative_setup }
  if {[lindex $item 8] ne "" && [lindex $item 8] < 0.0} { incr negative_hold }
}
if {$early ne "" && $early < $min_window} {
  set item [extreme $all 5 min]
  lappend failures [format "window opens at %.3f ns, below %.3f ns (%s)" $early $min_window [lindex $item 0]]
}
if {$late ne "" && $late > $max_window} {
  set item [extreme $all 6 max]
  lappend failures [format "window closes at %.3f ns, above %.3f ns (%s)" $late $max_window [lindex $item 0]]
}
if {$negative_setup} {
  lappend failures [format "setup slack %.3f ns, %d pins negative (%s)" $setup $negative_setup [lindex [extreme $all 7 min] 0]]
}
if {$negative_hold} {
  lappend failures [format "hold slack %.3f ns, %d pins negative (%s)" $hold $negative_hold [lindex [extreme $all 8 min] 0]]
}
if {$slew ne "" && $slew > $max_slew} {
  lappend failures [format "slew %.3f ns at %s, above %.3f ns" $slew [lindex [extreme $all 9 max] 0] $max_slew]
}
if {$network_slew > $max_slew} {
  lappend failures [format "slew %.3f ns on the network at %s, above %.3f ns" $network_slew $network_where $max_slew]
}
foreach {list text} [list $off_network "not on the scan_en network" $no_arrival "without an arrival from scan_en" \
    $no_clock "without one clock at CLK" $no_setup "without a setup check" $no_hold "without a hold check"] {
  if {[llength $list]} {
    lappend failures "[llength $list] scan-enable pins $text, first [lindex [lsort $list] 0]"
  }
}

foreach failure $failures {
  puts "FAIL scan_en window $name: $failure"
}
if {[llength $failures]} {
  error "FAIL scan_en window $name: [llength $failures] failures"
}
puts "scan_en window $name: PASS"
