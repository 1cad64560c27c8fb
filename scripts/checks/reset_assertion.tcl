# Reset assertion through the flops' clear-to-output arcs, one level or both flat

set name "$::env(LEVEL) $::env(MODE) $::env(CORNER)"

proc fail {text} {
  error "FAIL reset assertion $::name: $text"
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
if {![info exists ::env(LIBERTY)] || [llength $::env(LIBERTY)] == 0} {
  fail "no Liberty"
}
foreach library $::env(LIBERTY) {
  if {![file exists $library]} {
    fail "Liberty $library is missing"
  }
}
if {![info exists ::env(MIN_SLACK)] || ![string is double -strict $::env(MIN_SLACK)]} {
  fail "no limit MIN_SLACK"
}
set min_slack $::env(MIN_SLACK)

foreach library $::env(LIBERTY) {
  read_liberty $library
}
if {"DATABASE" in $inputs} {
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} else {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design laholm_tpg
  read_spef $::env(TOP_SPEF)
  set partitions [get_cells -quiet u_part*]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions linked"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}

# Same session settings as the flat timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc ns {value} {
  format %.3f $value
}

proc dash {value} {
  if {$value eq ""} {
    return -
  }
  ns $value
}

proc pin_named {instance port} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin name] eq $port} {
      return $pin
    }
  }
  return ""
}

# reset_stage copies, by the name that synthesis gives their flop, as the
# tree step finds them
set copies {}
foreach instance [all_registers] {
  set leaf [lindex [split [get_full_name $instance] /] end]
  if {[regexp {^u_reset(_[a-z]+)?\\?\.hold_n} $leaf]} {
    lappend copies $instance
  }
}
set copies [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $copies]
if {![llength $copies]} {
  fail "no reset_stage copies found"
}

# Clear and preset pins and the outputs that they drive, from the arcs of
# every register
set clear_pins {}
set clear_outputs {}
set clear_names [dict create]
foreach instance [all_registers] {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Set/Clr"} {
          dict set clear_names [get_full_name $pin] 1
          lappend clear_pins $pin
          lappend clear_outputs [$edge to_pin]
        }
      }
      $edges finish
    }
  }
}
set clear_pins [lsort -unique $clear_pins]
set clear_outputs [lsort -unique $clear_outputs]
if {![llength $clear_pins]} {
  fail "no register has a clear-to-output arc in the libraries"
}

set clock_periods {}
foreach clock [all_clocks] {
  lappend clock_periods "[get_name $clock] [ns [get_property $clock period]] ns"
}
puts [format "reset assertion %s: %d reset_stage copies, %d clear pins" $name [llength $copies] [llength $clear_pins]]
puts [format "limits %s: min slack %.3f ns; %s" $name $min_slack [join $clock_periods ", "]]

# Ends of the paths from one copy's clock pin that pass a clear pin and
# then a cleared output. Paths that end at a clear pin are the reset tree's
# recovery and do not pass an output.
proc assertion_ends {copy count} {
  set clock_pin [pin_named $copy CLK]
  if {$clock_pin eq ""} {
    fail "copy [get_full_name $copy] has no CLK pin"
  }
  find_timing_paths -from $clock_pin -through $::clear_pins -through $::clear_outputs -path_delay max \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained
}

# The first clear arc on a path: its input pin, output pin and cell
proc clear_arc {end} {
  set previous ""
  foreach point [$end points] {
    set pin [$point pin]
    if {$previous ne "" && [dict exists $::clear_names [get_full_name $previous]] \
        && [$pin instance] eq [$previous instance]} {
      return [list $previous $pin]
    }
    set previous $pin
  }
  return {}
}

# Each copy's clock and the clear pins that its tree reaches. The copies
# of one clock assert together, so a flop on any of their trees is held in
# reset at the capture edge.
set copy_clocks [dict create]
set held_clears [dict create]
set copy_clears [dict create]
foreach copy $copies {
  set copy_name [get_full_name $copy]
  set clock_pin [pin_named $copy CLK]
  if {$clock_pin eq ""} {
    fail "copy $copy_name has no CLK pin"
  }
  set clock_names [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  if {[llength $clock_names] != 1} {
    fail "copy $copy_name is clocked by [llength $clock_names] clocks"
  }
  dict set copy_clocks $copy_name [lindex $clock_names 0]
  set count 0
  foreach end [find_timing_paths -from $clock_pin -to $clear_pins -path_delay max -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set held_clears [lindex $clock_names 0] [get_full_name [$end pin]] 1
    incr count
  }
  dict set copy_clears $copy_name $count
}

# The timer leaves the clear arcs out unless asked. SKIP_CLEAR_ARCS leaves
# them out here too, so that the check is seen to fail without them.
set before 0
foreach copy $copies {
  foreach end [assertion_ends $copy 1] {
    if {[llength [clear_arc $end]]} {
      incr before
    }
  }
}
set skip [expr {[info exists ::env(SKIP_CLEAR_ARCS)] && $::env(SKIP_CLEAR_ARCS) ni {"" 0}}]
if {!$skip && [catch {set ::sta_preset_clear_arcs_enabled 1} message]} {
  fail "sta_preset_clear_arcs_enabled cannot be set: $message"
}
set variable [expr {[info exists ::sta_preset_clear_arcs_enabled] ? $::sta_preset_clear_arcs_enabled : "unset"}]

# Every end from every copy, the worst kept for each endpoint. An end at
# a clear pin, reached through another flop's clear, is recovery and left
# to the reset tree's check.
set ends [dict create]
set copy_rows {}
set through_clear 0
set at_clears 0
foreach copy $copies {
  set reached 0
  set copy_worst ""
  foreach end [assertion_ends $copy 100000000] {
    set arc [clear_arc $end]
    if {![llength $arc]} continue
    incr through_clear
    if {[dict exists $clear_names [get_full_name [$end pin]]] || [$end check_role] in {recovery removal}} {
      incr at_clears
      continue
    }
    incr reached
    set slack [expr {[$end slack] * 1e9}]
    if {![finite $slack]} {
      set slack ""
    }
    if {$slack ne "" && ($copy_worst eq "" || $slack < $copy_worst)} {
      set copy_worst $slack
    }
    set pin_name [get_full_name [$end pin]]
    if {[dict exists $ends $pin_name]} {
      set held [dict get $ends $pin_name slack]
      if {$held eq "" || ($slack ne "" && $held <= $slack)} continue
    }
    dict set ends $pin_name [dict create end $end slack $slack arc $arc copy $copy]
  }
  lappend copy_rows [list [get_full_name $copy] $reached $copy_worst]
}
if {$variable eq "1" && $through_clear > 0} {
  set state enabled
} else {
  set state "not enabled"
}
puts [format "arcs %s: %s, sta_preset_clear_arcs_enabled %s, %d paths through a clear-to-output arc, %d before enabling" \
  $name $state $variable $through_clear $before]
puts [format "excluded %s: %d paths end at a clear pin" $name $at_clears]

# Kind of an endpoint. SRAM pins, clock-gate enables and output ports are
# held to the limit, the rest are listed.
proc endpoint_kind {pin copy} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return output-port
  }
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  set port [get_property $pin name]
  if {$cell eq "NULL"} {
    return "unlinked-$port"
  }
  if {[get_property $cell is_memory]} {
    return sram-pin
  }
  if {[get_property $cell is_clock_gate]} {
    return clock-gate-enable
  }
  if {[get_property $cell is_macro]} {
    return partition-pin
  }
  if {[dict exists $::registers [get_full_name $instance]]} {
    set clock [dict get $::copy_clocks [get_full_name $copy]]
    foreach clear [get_pins -quiet -of_objects $instance -filter "direction == input"] {
      if {[dict exists $::held_clears $clock [get_full_name $clear]]} {
        return "flop-$port-pin-in-reset"
      }
    }
    return "flop-$port-pin"
  }
  return "[$cell name]-$port-pin"
}
set registers [dict create]
foreach instance [all_registers] {
  dict set registers [get_full_name $instance] 1
}
set held_kinds {sram-pin clock-gate-enable output-port}

# Endpoints of the held kinds at the level: SRAM and clock-gate inputs with
# a setup check and output ports, none of them constant
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
proc setup_pin {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "setup"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}
set possible [dict create sram-pin 0 clock-gate-enable 0 output-port 0]
foreach instance [get_cells -hierarchical -quiet *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || !([get_property $cell is_memory] || [get_property $cell is_clock_gate])} continue
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {![constant $pin] && [setup_pin $pin]} {
      dict incr possible [endpoint_kind $pin {}]
    }
  }
}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  if {![constant $pin]} {
    dict incr possible output-port
  }
}

# rows by kind: slack, pin, end, arc, copy
set kinds [dict create]
foreach kind $held_kinds {
  dict set kinds $kind {}
}
dict for {pin_name row} $ends {
  set kind [endpoint_kind [[dict get $row end] pin] [dict get $row copy]]
  dict lappend kinds $kind [list [dict get $row slack] $pin_name [dict get $row end] [dict get $row arc] [dict get $row copy]]
}

# A setup check or output delay captured later than the next edge of its
# clock, as a multicycle path would have it
proc late_edge {end} {
  if {[$end is_unconstrained] || [$end is_path_delay] || [$end target_clk] eq "NULL"} {
    return 0
  }
  expr {[$end target_clk_time] > [get_property [$end target_clk] period] * 1e-9 + 1e-12}
}

proc sorted {rows} {
  set timed {}
  set untimed {}
  foreach row $rows {
    if {[lindex $row 0] eq ""} {
      lappend untimed $row
    } else {
      lappend timed $row
    }
  }
  return [concat [lsort -real -index 0 $timed] $untimed]
}

# Capture edge of a path from its launch: the next edge of the capture
# clock, or a bound of the constraints
proc capture {end} {
  if {[$end is_unconstrained]} {
    return untimed
  }
  if {[$end is_path_delay]} {
    return max_delay
  }
  if {[$end target_clk] eq "NULL"} {
    return none
  }
  return "[get_name [$end target_clk]]@[ns [expr {[$end target_clk_time] * 1e9}]]"
}

set failures {}
puts [format "copies %s: %d" $name [llength $copy_rows]]
foreach row $copy_rows {
  lassign $row copy reached worst
  puts [format "  copy %s clock %s: %d clear pins on its tree, %d endpoints through clear arcs, worst %s ns" $copy \
    [dict get $copy_clocks $copy] [dict get $copy_clears $copy] $reached [dash $worst]]
  if {!$reached} {
    lappend failures "copy $copy reaches no endpoint through a clear-to-output arc"
  }
}

set other_kinds {}
foreach kind [lsort [dict keys $kinds]] {
  if {$kind ni $held_kinds} {
    lappend other_kinds $kind
  }
}
puts [format "endpoint kinds %s: %d" $name [dict size $kinds]]
puts [format "  %-24s %9s %9s %10s %6s %8s %9s" kind endpoints "at level" "worst (ns)" under untimed "late edge"]
foreach kind [concat $held_kinds $other_kinds] {
  set rows [sorted [dict get $kinds $kind]]
  set under 0
  set untimed 0
  set late 0
  foreach row $rows {
    if {[lindex $row 0] eq ""} {
      incr untimed
    } elseif {[lindex $row 0] < $min_slack} {
      incr under
    }
    if {[late_edge [lindex $row 2]]} {
      incr late
    }
  }
  set worst [dash [lindex $rows 0 0]]
  if {$kind in $held_kinds} {
    puts [format "  %-24s %9d %9d %10s %6d %8d %9d" $kind [llength $rows] [dict get $possible $kind] $worst $under $untimed $late]
    if {$under} {
      lappend failures "$kind worst slack $worst ns, $under under [ns $min_slack] ns"
    }
    if {$untimed} {
      lappend failures "$kind: $untimed reached untimed, first [lindex $rows end 1]"
    }
    if {$late} {
      lappend failures "$kind: $late captured after the next edge"
    }
  } else {
    puts [format "  %-24s %9d %9s %10s %6s %8d %9d" $kind [llength $rows] - $worst - $untimed $late]
  }
}

# worst paths of each held kind, and the worst of each other kind
proc path_line {row} {
  lassign $row slack pin_name end arc copy
  lassign $arc clear output
  set required -
  if {![$end is_unconstrained]} {
    set required [ns [expr {[$end data_required_time] * 1e9}]]
  }
  format "%s ns, arrival %s ns, required %s ns, capture %s, from %s (%s), clear arc %s -> %s (%s), to %s" \
    [dash $slack] [ns [expr {[$end data_arrival_time] * 1e9}]] $required [capture $end] [get_full_name $copy] \
    [dict get $::copy_clocks [get_full_name $copy]] [get_full_name $clear] [get_property $output name] \
    [[[$clear instance] liberty_cell] name] $pin_name
}
foreach kind $held_kinds {
  set rows [sorted [dict get $kinds $kind]]
  puts [format "worst %s %s: %d" $kind $name [llength $rows]]
  foreach row [lrange $rows 0 9] {
    puts "  [path_line $row]"
  }
}
puts [format "worst other %s: %d" $name [llength $other_kinds]]
foreach kind $other_kinds {
  puts "  $kind: [path_line [lindex [sorted [dict get $kinds $kind]] 0]]"
}

if {$variable ne "1"} {
  lappend failures "preset/clear arcs not enabled (sta_preset_clear_arcs_enabled $variable)"
}
if {!$through_clear} {
  lappend failures "no path through a clear-to-output arc, so the preset/clear arcs are not in effect"
}
foreach failure $failures {
  puts "FAIL reset assertion $name: $failure"
}
if {[llength $failures]} {
  error "FAIL reset assertion $name: [llength $failures] failures"
}
puts "reset assertion $name: PASS"
