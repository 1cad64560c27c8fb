# Reset network of one level, or of both flat, in one mode at one corner

set name "$::env(LEVEL) $::env(MODE) $::env(CORNER)"

proc fail {text} {
  error "FAIL reset tree $::name: $text"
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

# The slow corner of mode func gets recovery, slew and the structure, a
# fast corner removal.
set analysis [expr {[info exists ::env(ANALYSIS)] ? $::env(ANALYSIS) : ""}]
if {$analysis eq "recovery"} {
  set limits {MIN_RECOVERY MAX_SLEW MAX_DEPTH MAX_LEAF_FANOUT MAX_BRANCH_FANOUT}
} elseif {$analysis eq "removal"} {
  set limits {MIN_REMOVAL}
} else {
  fail "ANALYSIS is $analysis, not recovery or removal"
}
foreach limit $limits {
  if {![info exists ::env($limit)] || ![string is double -strict $::env($limit)]} {
    fail "no limit $limit"
  }
  set [string tolower $limit] $::env($limit)
}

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
sta::worst_slack_cmd max

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc ns {value} {
  format %.3f $value
}

# registers by name
set registers [dict create]
foreach instance [all_registers] {
  dict set registers [get_full_name $instance] 1
}

proc input_pins {instance} {
  get_pins -quiet -of_objects $instance -filter "direction == input"
}

proc pin_named {instance port} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin name] eq $port} {
      return $pin
    }
  }
  return ""
}

# Driver of a load pin across the hierarchy, from the timing graph
proc driver_of {pin} {
  set drivers {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend drivers [$edge from_pin]
      }
    }
    $edges finish
  }
  return [lindex $drivers 0]
}

proc loads_of {driver} {
  set loads {}
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

# Kind of a driver pin. Tree cells are the flow's reset buffers,
# rst_<region>_<level>_<index>, and the repeaters of its trunk,
# rst_<region>_delay_<index>. Every other buffer or inverter is repair.
# Only the data inputs of a multiplexer carry the reset.
proc classify {driver} {
  if {[sta::Pin_is_top_level_port $driver]} {
    return [list port [get_full_name $driver] {}]
  }
  set instance [$driver instance]
  set instance_name [get_full_name $instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    return [list open $instance_name {}]
  }
  if {[dict exists $::registers $instance_name]} {
    return [list flop $instance_name {}]
  }
  set function [[$driver liberty_port] function]
  if {$function eq "0" || $function eq "1"} {
    return [list tie $instance_name {}]
  }
  if {$function eq "" || [get_property $cell is_macro]} {
    return [list block $instance_name {}]
  }
  set inputs [input_pins $instance]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set leaf [lindex [split $instance_name /] end]
    if {[regexp {^rst_(.+)_([0-9]+|delay)_([0-9]+)$} $leaf -> region level index]} {
      return [list tree $instance_name $inputs $level $region]
    }
    return [list repair $instance_name $inputs]
  }
  set names [lmap pin $inputs { get_property $pin name }]
  if {"S" in $names && ("A0" in $names || "A1" in $names)} {
    set data {}
    foreach pin $inputs {
      if {[get_property $pin name] ne "S"} {
        lappend data $pin
      }
    }
    return [list mux $instance_name $data]
  }
  return [list logic $instance_name $inputs]
}

# Walk back from a driver to the first flops and ports. Each driver is
# visited once: its kind, sources and the most tree cells above it up to
# the nearest flop or bypass multiplexer.
set walked [dict create]
set bypass_drivers [dict create]
proc walk {driver} {
  set key [get_full_name $driver]
  if {[dict exists $::walked $key]} {
    return [dict get $::walked $key]
  }
  set class [classify $driver]
  lassign $class kind instance inputs level region
  set sources {}
  set depth 0
  set feeds {}
  if {$kind in {flop port tie block open}} {
    lappend sources [list $kind $instance]
  } else {
    foreach pin $inputs {
      set upstream [driver_of $pin]
      if {$upstream eq ""} {
        lappend feeds [list open [get_full_name $pin]]
        continue
      }
      lappend feeds [list pin $upstream]
    }
    # A multiplexer with a flop on one data input is that flop's test-mode
    # bypass: the flop is the region's source and the other input only the
    # tester's path.
    if {$kind eq "mux"} {
      set flop_inputs {}
      foreach feed $feeds {
        if {[lindex $feed 0] eq "pin" && [lindex [classify [lindex $feed 1]] 0] eq "flop"} {
          lappend flop_inputs $feed
        }
      }
      if {[llength $flop_inputs]} {
        set kind copy
        foreach feed $feeds {
          if {$feed ni $flop_inputs && [lindex $feed 0] eq "pin"} {
            dict set ::bypass_drivers [get_full_name [lindex $feed 1]] [lindex $feed 1]
          }
        }
        set feeds $flop_inputs
      } else {
        set kind logic
      }
    }
    foreach feed $feeds {
      if {[lindex $feed 0] eq "open"} {
        lappend sources [list open [lindex $feed 1]]
        continue
      }
      set above [walk [lindex $feed 1]]
      foreach source [dict get $above sources] {
        if {$source ni $sources} {
          lappend sources $source
        }
      }
      # Depth counts the tree cells since the last copy, gate or flop, so
      # that each tree is held to the limit on its own.
      if {$kind in {tree repair}} {
        set depth [expr {max($depth, [dict get $above depth])}]
      }
    }
    if {$kind eq "tree"} {
      incr depth
    }
  }
  set upstream {}
  foreach feed $feeds {
    if {[lindex $feed 0] eq "pin"} {
      lappend upstream [lindex $feed 1]
    }
  }
  set result [dict create kind $kind instance $instance sources $sources depth $depth \
    level $level region $region driver $driver upstream $upstream]
  dict set ::walked $key $result
  return $result
}

# asynchronous reset pins: every flop input with a recovery check
proc async_pins {instance} {
  set found {}
  foreach pin [input_pins $instance] {
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "recovery"} {
          lappend found $pin
          break
        }
      }
      $edges finish
    }
  }
  return [lsort -unique $found]
}

set reset_pins {}
foreach instance [all_registers] {
  lappend reset_pins {*}[async_pins $instance]
}
if {[llength $reset_pins] == 0} {
  fail "no asynchronous reset pins"
}

# Each reset pin's driver and sources. A pin on a tie is not on a network.
set endpoints [dict create]
set tied {}
set open {}
proc add_endpoint {pin role} {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    lappend ::open [get_full_name $pin]
    return
  }
  set walk [walk $driver]
  set kinds [lsort -unique [lmap source [dict get $walk sources] { lindex $source 0 }]]
  if {$kinds eq "tie"} {
    lappend ::tied [get_full_name $pin]
    return
  }
  if {"open" in $kinds} {
    lappend ::open [get_full_name $pin]
  }
  dict set ::endpoints [get_full_name $pin] [dict create pin $pin role $role driver $driver]
}
foreach pin $reset_pins {
  add_endpoint $pin reset
}

# Flops at the root of a reset network are copies, but for the generator
# stages, which are cleared through logic (both ports low). A copy's D pin
# is fed by its generator, and the nets between are reset nets too.
proc first_cell {driver} {
  set walk [dict get $::walked [get_full_name $driver]]
  while {[dict get $walk kind] in {tree repair} && [llength [dict get $walk upstream]] == 1} {
    set walk [dict get $::walked [get_full_name [lindex [dict get $walk upstream] 0]]]
  }
  return $walk
}
set roots [dict create]
dict for {pin_name endpoint} $endpoints {
  foreach source [dict get $walked [get_full_name [dict get $endpoint driver]] sources] {
    if {[lindex $source 0] eq "flop"} {
      dict set roots [lindex $source 1] 1
    }
  }
}
set copies [dict create]
foreach root [dict keys $roots] {
  set instance [get_cells $root]
  set clears [async_pins $instance]
  set kinds {}
  foreach clear $clears {
    set clear_name [get_full_name $clear]
    if {[dict exists $endpoints $clear_name]} {
      lappend kinds [dict get [first_cell [dict get $endpoints $clear_name driver]] kind]
    }
  }
  if {"logic" in $kinds} continue
  dict set copies $root 1
  set pin [pin_named $instance D]
  if {$pin ne "" && [driver_of $pin] ne ""} {
    add_endpoint $pin feed
  }
}

# A block's input (the partition's timing view at the top) is a reset pin
# when a reset flop or a generator feeds it.
set feed_flops [dict create]
dict for {pin_name endpoint} $endpoints {
  foreach source [dict get $walked [get_full_name [dict get $endpoint driver]] sources] {
    if {[lindex $source 0] eq "flop"} {
      dict set feed_flops [lindex $source 1] 1
    }
  }
}
foreach instance [get_cells -quiet *] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || ![get_property $cell is_macro] || [get_property $cell is_memory]} continue
  foreach pin [input_pins $instance] {
    set driver [driver_of $pin]
    if {$driver eq ""} continue
    set walk [walk $driver]
    foreach source [dict get $walk sources] {
      if {[lindex $source 0] eq "flop" && [dict exists $feed_flops [lindex $source 1]]} {
        add_endpoint $pin block
        break
      }
    }
  }
}
if {[llength $open]} {
  fail "[llength $open] reset pins or network inputs unconnected, first [lindex [lsort $open] 0]"
}

# Region of a driver: its root flops, or its ports where no flop feeds it
proc region_of {walk} {
  set flops {}
  set ports {}
  foreach source [dict get $walk sources] {
    lassign $source kind what
    if {$kind eq "flop"} { lappend flops $what }
    if {$kind in {port block}} { lappend ports $what }
  }
  if {[llength $flops]} {
    return [join [lsort $flops] " + "]
  }
  return [join [lsort $ports] " + "]
}

# Reset nets, named by their driver pin, from every endpoint up to its
# roots, each with the regions that it serves. Nets that only the tester's
# bypass reaches are kept apart.
proc collect {driver region nets_name} {
  upvar 1 $nets_name nets
  set stack [list $driver]
  while {[llength $stack]} {
    set driver [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set key [get_full_name $driver]
    if {[dict exists $nets $key] && $region in [dict get $nets $key]} continue
    dict lappend nets $key $region
    lappend stack {*}[dict get $::walked $key upstream]
  }
}
set nets [dict create]
dict for {pin_name endpoint} $endpoints {
  set driver [dict get $endpoint driver]
  collect $driver [region_of [dict get $walked [get_full_name $driver]]] nets
}
set bypass_nets [dict create]
dict for {key driver} $bypass_drivers {
  if {![dict exists $nets $key]} {
    set walk [walk $driver]
    collect $driver [region_of $walk] bypass_nets
  }
}
foreach key [dict keys $bypass_nets] {
  if {[dict exists $nets $key]} {
    dict unset bypass_nets $key
  }
}

# Kind as listed: a root flop and the multiplexer after it are the copy,
# or the generator for its own stages and run flop
proc kind_of {walk} {
  set kind [dict get $walk kind]
  if {$kind eq "flop"} {
    return [expr {[dict exists $::copies [dict get $walk instance]] ? "copy" : "generator"}]
  }
  if {$kind eq "copy"} {
    foreach source [dict get $walk sources] {
      if {[lindex $source 0] eq "flop" && [dict exists $::copies [lindex $source 1]]} {
        return copy
      }
    }
    return generator
  }
  return $kind
}

proc is_diode {pin} {
  set instance [$pin instance]
  expr {![sta::Pin_is_top_level_port $pin] && [llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] == 0}
}

# Per net: kind, level, loads without antenna diodes, and its fanout
# limit. A root flop's own net also carries its scan path and is not held
# to a fanout.
set net_rows [dict create]
set reset_net_pins [dict create]
if {$analysis eq "recovery"} {
  foreach key [dict keys $nets] {
    set walk [dict get $walked $key]
    set driver [dict get $walk driver]
    set kind [kind_of $walk]
    set loads {}
    set endpoint_loads 0
    foreach load [loads_of $driver] {
      if {[is_diode $load]} continue
      lappend loads $load
      set load_name [get_full_name $load]
      dict set reset_net_pins $load_name $load
      if {[dict exists $endpoints $load_name]} {
        incr endpoint_loads
      }
    }
    dict set reset_net_pins $key $driver
    set level [dict get $walk level]
    if {$kind in {copy generator} && [dict get $walk kind] eq "flop"} {
      set limit ""
    } elseif {($kind eq "tree" && $level == 0) || ($kind ne "tree" && $endpoint_loads > 0)} {
      set limit $max_leaf_fanout
    } else {
      set limit $max_branch_fanout
    }
    dict set net_rows $key [dict create kind $kind level $level loads [llength $loads] limit $limit \
      region [join [lsort [dict get $nets $key]] ", "] regions [dict get $nets $key] \
      instance [dict get $walk instance] tree_region [dict get $walk region]]
  }
}

# Worst path end at each pin, as {slack check end}
proc worst_ends {pins side} {
  set worst [dict create]
  if {![llength $pins]} {
    return $worst
  }
  foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin_name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![finite $slack]} continue
    if {[dict exists $worst $pin_name] && [lindex [dict get $worst $pin_name] 0] <= $slack} continue
    if {[$end is_path_delay]} {
      set check [expr {$side eq "max" ? "max_delay" : "min_delay"}]
    } else {
      set check [$end check_role]
    }
    dict set worst $pin_name [list $slack $check $end]
  }
  return $worst
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# pins of one role, by name
proc role_pins {role} {
  set pins {}
  dict for {pin_name endpoint} $::endpoints {
    if {[dict get $endpoint role] eq $role} {
      lappend pins [dict get $endpoint pin]
    }
  }
  return $pins
}

set failures {}
set reset_list [role_pins reset]
set block_list [role_pins block]
puts [format "reset tree %s: %d reset pins, %d copy D pins, %d block pins, %d pins tied off" $name \
  [llength $reset_list] [llength [role_pins feed]] [llength $block_list] [llength $tied]]

# Timing of the reset pins on one side: {slack check pin start} rows, the
# pins without a check and those that are constant in this mode
proc side_rows {pins side} {
  set ends [worst_ends $pins $side]
  set rows {}
  set untimed {}
  set constants 0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {[dict exists $ends $pin_name]} {
      lassign [dict get $ends $pin_name] slack check end
      set start [$end startpoint]
      set from_port [expr {$start ne "NULL" && [sta::Pin_is_top_level_port $start]}]
      lappend rows [list $slack $check $pin_name [get_full_name $start] $end $from_port]
    } elseif {[constant $pin]} {
      incr constants
    } else {
      lappend untimed $pin
    }
  }
  return [list [lsort -real -index 0 $rows] $untimed $constants]
}

proc print_rows {title rows count} {
  puts $title
  puts [format "  %8s  %-10s %s" slack check "pin (from)"]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack check pin_name start
    puts [format "  %8s  %-10s %s (%s)" [ns $slack] $check $pin_name $start]
  }
}

if {$analysis eq "recovery"} {
  # A pin whose worst path starts at an input port is held to the port's
  # budget or bound (slack 0), the rest to the recovery target.
  lassign [side_rows $reset_list max] all_rows untimed constants
  set rows {}
  set port_rows {}
  foreach row $all_rows {
    if {[lindex $row 5]} {
      lappend port_rows $row
    } else {
      lappend rows $row
    }
  }
  set under 0
  foreach row $rows {
    if {[lindex $row 0] < $min_recovery} { incr under }
  }
  set port_under 0
  foreach row $port_rows {
    if {[lindex $row 0] < 0} { incr port_under }
  }
  set port_worst "-"
  if {[llength $port_rows]} { set port_worst [ns [lindex $port_rows 0 0]] }
  puts [format "recovery from ports %s: %d reset pins timed, worst %s ns, %d under 0.000 ns" \
    $name [llength $port_rows] $port_worst $port_under]
  print_rows "recovery worst pins from ports:" $port_rows 10
  if {$port_under} {
    lappend failures [format "recovery from ports %s ns, %d reset pins under their port budget" $port_worst $port_under]
  }
  set worst "-"
  if {[llength $rows]} { set worst [ns [lindex $rows 0 0]] }
  puts [format "recovery %s: %d reset pins timed, worst %s ns, %d under %.3f ns, %d constant, %d untimed" \
    $name [llength $rows] $worst $under $min_recovery $constants [llength $untimed]]
  print_rows "recovery worst pins:" $rows 10
  if {![llength $rows]} {
    lappend failures "no reset pin has a recovery or bounded path"
  }
  if {$under} {
    lappend failures [format "recovery slack %s ns, %d reset pins under %.3f ns" $worst $under $min_recovery]
  }
  if {[llength $untimed]} {
    lappend failures "[llength $untimed] reset pins untimed, first [get_full_name [lindex $untimed 0]]"
  }
  set recovery_rows $all_rows

  # the partition's view pins at the top, held to their own checks only
  lassign [side_rows $block_list max] rows untimed constants
  if {[llength $block_list]} {
    set worst "-"
    if {[llength $rows]} { set worst [ns [lindex $rows 0 0]] }
    puts [format "block pins %s: %d timed, worst %s ns, %d untimed" $name [llength $rows] $worst [llength $untimed]]
    print_rows "block pins worst:" $rows 10
    if {[llength $rows] && [lindex $rows 0 0] < 0.0} {
      lappend failures [format "block pin %s slack %s ns" [lindex $rows 0 2] [ns [lindex $rows 0 0]]]
    }
    if {[llength $untimed]} {
      lappend failures "[llength $untimed] block reset pins untimed, first [get_full_name [lindex $untimed 0]]"
    }
  }
} else {
  foreach pins [list $reset_list $block_list] what {"reset pins" "block pins"} {
    if {$what eq "block pins" && ![llength $pins]} continue
    lassign [side_rows $pins min] rows untimed constants
    # A pin with a bounded maximum but no minimum path has its hold check
    # taken out by the constraints (false path from the reset ports).
    lassign [side_rows $untimed max] bounded unbounded
    set under 0
    foreach row $rows {
      if {[lindex $row 0] < $min_removal} { incr under }
    }
    set worst "-"
    if {[llength $rows]} { set worst [ns [lindex $rows 0 0]] }
    puts [format "removal %s: %s, %d timed, worst %s ns, %d under %.3f ns, %d without a hold check by the constraints, %d constant, %d untimed" \
      $name $what [llength $rows] $worst $under $min_removal [llength $bounded] $constants [llength $unbounded]]
    print_rows "removal worst $what:" $rows 10
    if {$under} {
      lappend failures [format "removal slack %s ns, %d %s under %.3f ns" $worst $under $what $min_removal]
    }
    if {[llength $unbounded]} {
      lappend failures "[llength $unbounded] $what untimed, first [get_full_name [lindex $unbounded 0]]"
    }
  }
  if {![llength [lindex [side_rows $reset_list max] 0]]} {
    lappend failures "no reset pin is timed"
  }
}

if {$analysis eq "recovery"} {
  # Slew at the reset pins against the budget, and the worst anywhere on
  # the reset nets for the record
  set slews {}
  set network_slew 0.0
  set network_where ""
  set no_slew 0
  dict for {pin_name pin} $reset_net_pins {
    set slew [get_property $pin slew_max]
    if {![finite $slew]} {
      incr no_slew
      continue
    }
    if {$slew > $network_slew} {
      set network_slew $slew
      set network_where $pin_name
    }
    if {[dict exists $endpoints $pin_name]} {
      lappend slews [list $slew $pin_name]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach row $slews {
    if {[lindex $row 0] > $max_slew} { incr over }
  }
  puts [format "slew %s: %d endpoints, worst %.3f ns at %s, %d over %.3f ns; %d pins on reset nets, worst %.3f ns at %s" \
    $name [llength $slews] [lindex $slews 0 0] [lindex $slews 0 1] $over $max_slew \
    [dict size $reset_net_pins] $network_slew $network_where]
  foreach row [lrange $slews 0 4] {
    puts [format "  %.3f  %s" {*}$row]
  }
  if {$over} {
    lappend failures [format "slew %.3f ns at %s, %d endpoints over %.3f ns" [lindex $slews 0 0] [lindex $slews 0 1] $over $max_slew]
  }
  if {$no_slew} {
    lappend failures "$no_slew pins on reset nets without a slew"
  }

  # The library's and the constraints' limits, from the timer's violators.
  # Every line of the report must parse.
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -verbose}
  set text [string map [list "\r" ""] $text]
  set violators [dict create]
  set check ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
    if {[regexp {^Pin (\S+)( [\^v])?$} $line -> pin_name]} {
      dict lappend violators $pin_name $check
      continue
    }
    if {[regexp {^(max )?(slew|capacitance|fanout)\s+[-+0-9.e]+$} $line]} continue
    if {[regexp {^Slack\s+[-+0-9.e]+ \((VIOLATED|MET)\)$} $line]} continue
    lappend failures "limit report line not understood: $line"
  }
  set limited {}
  dict for {pin_name checks} $violators {
    if {[dict exists $reset_net_pins $pin_name]} {
      lappend limited "$pin_name ([join [lsort -unique $checks] {, }])"
    }
  }
  puts [format "limits %s: %d pins over a slew, capacitance or fanout limit in the design, %d on reset nets" \
    $name [dict size $violators] [llength $limited]]
  foreach item [lrange [lsort $limited] 0 9] {
    puts "  $item"
  }
  if {[llength $limited]} {
    lappend failures "[llength $limited] pins on reset nets over their limits, first [lindex [lsort $limited] 0]"
  }

  # every reset net by driver
  puts [format "reset nets %s: %d, and %d on the bypass alone" $name [dict size $net_rows] [dict size $bypass_nets]]
  puts [format "  %-13s %5s %5s %5s  %-48s %s" kind level loads limit driver region]
  set repairs {}
  set fanouts {}
  foreach key [lsort [dict keys $net_rows]] {
    set row [dict get $net_rows $key]
    dict with row {
      puts [format "  %-13s %5s %5d %5s  %-48s %s" $kind [expr {$level eq "" ? "-" : $level}] $loads \
        [expr {$limit eq "" ? "-" : $limit}] $key $region]
      if {$kind eq "repair"} {
        lappend repairs "$instance ($region)"
      }
      if {$limit ne "" && $loads > $limit} {
        lappend fanouts "$key drives $loads, limit $limit"
      }
    }
  }
  set bypass_repairs 0
  foreach key [lsort [dict keys $bypass_nets]] {
    set walk [dict get $walked $key]
    set kind [kind_of $walk]
    if {$kind eq "repair"} { incr bypass_repairs }
    puts [format "  %-13s %5s %5d %5s  %-48s %s" "bypass $kind" - [llength [loads_of [dict get $walk driver]]] - $key \
      [join [lsort [dict get $bypass_nets $key]] ", "]]
  }
  if {[llength $repairs]} {
    lappend failures "[llength $repairs] repair cells on reset nets, first [lindex [lsort $repairs] 0]"
    foreach item [lsort $repairs] {
      puts "repair cell on a reset net: $item"
    }
  }
  if {[llength $fanouts]} {
    lappend failures "[llength $fanouts] reset nets over their fanout, first [lindex [lsort $fanouts] 0]"
    foreach item [lsort $fanouts] {
      puts "fanout over the limit: $item"
    }
  }

  # per region: source, depth, tree cells by level, other cells, worst
  # fanout, insertion from the copy's clock pin or the port, and spread
  set ends [dict create]
  foreach row $recovery_rows {
    dict set ends [lindex $row 2] [lindex $row 4]
  }
  dict for {pin_name row} [worst_ends [concat [role_pins feed] $block_list] max] {
    dict set ends $pin_name [lindex $row 2]
  }
  set regions [dict create]
  dict for {pin_name endpoint} $endpoints {
    set walk [dict get $walked [get_full_name [dict get $endpoint driver]]]
    set region [region_of $walk]
    dict lappend regions $region $pin_name
  }
  set region_nets [dict create]
  dict for {key row} $net_rows {
    foreach region [dict get $row regions] {
      dict lappend region_nets $region $key
    }
  }
  puts [format "regions %s: %d" $name [dict size $regions]]
  set deep {}
  foreach region [lsort [dict keys $regions]] {
    set pins [dict get $regions $region]
    set roles [dict create reset 0 feed 0 block 0]
    set depth 0
    # Paths start at the copy's Q, so the clock pin's own arrival is taken.
    set source_arrival ""
    set source_name ""
    if {[llength [get_cells -quiet $region]] == 1 && [set clock_pin [pin_named [get_cells $region] CLK]] ne ""} {
      set source_name [get_full_name $clock_pin]
      set source_arrival [get_property $clock_pin arrival_max_rise]
    } elseif {[llength [get_ports -quiet $region]] == 1} {
      set source_name $region
    }
    set insertions {}
    set arrivals {}
    foreach pin_name $pins {
      set endpoint [dict get $endpoints $pin_name]
      dict incr roles [dict get $endpoint role]
      set pin_depth [dict get $walked [get_full_name [dict get $endpoint driver]] depth]
      set depth [expr {max($depth, $pin_depth)}]
      if {$pin_depth > $max_depth} {
        lappend deep "$pin_name ($pin_depth tree cells)"
      }
      if {![dict exists $ends $pin_name] || $source_name eq ""} continue
      set end [dict get $ends $pin_name]
      set start [lindex [$end points] 0]
      set start_name [get_full_name [$start pin]]
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      if {$source_arrival ne "" && [finite $source_arrival] && [get_full_name [[$start pin] instance]] eq $region} {
        lappend insertions [expr {$arrival - $source_arrival}]
      } elseif {$source_arrival eq "" && $start_name eq $region} {
        lappend insertions [expr {$arrival - [$start arrival] * 1e9}]
      } else {
        continue
      }
      lappend arrivals $arrival
    }
    set levels [dict create]
    set others [dict create]
    set tree_regions {}
    set worst_fanout 0
    foreach key [expr {[dict exists $region_nets $region] ? [dict get $region_nets $region] : {}}] {
      set row [dict get $net_rows $key]
      if {[dict get $row limit] ne ""} {
        set worst_fanout [expr {max($worst_fanout, [dict get $row loads])}]
      }
      if {[dict get $row kind] eq "tree"} {
        dict incr levels [dict get $row level]
        lappend tree_regions [dict get $row tree_region]
      } elseif {[dict get $row kind] in {repair logic}} {
        dict incr others [dict get $row kind]
      }
    }
    set by_level [join [lmap level [lsort -dictionary [dict keys $levels]] {
      format "%s:%d" [expr {$level eq "delay" ? "trunk" : "L$level"}] [dict get $levels $level]
    }] " "]
    set other_text [join [lmap kind [lsort [dict keys $others]] { format "%s:%d" $kind [dict get $others $kind] }] " "]
    puts "region $region"
    puts [format "  pins: %d reset, %d copy D, %d block; tree %s; depth %d; tree cells %s; other cells %s; worst fanout %d" \
      [dict get $roles reset] [dict get $roles feed] [dict get $roles block] \
      [expr {[llength $tree_regions] ? [join [lsort -unique $tree_regions] ,] : "none"}] $depth \
      [expr {$by_level eq "" ? "none" : $by_level}] [expr {$other_text eq "" ? "none" : $other_text}] $worst_fanout]
    if {[llength $insertions]} {
      puts [format "  insertion from %s: min %.3f ns, max %.3f ns, arrival spread %.3f ns over %d pins" $source_name \
        [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $insertions]]
    } else {
      puts "  insertion: [expr {$source_name eq "" ? "no single source" : "no timed path from $source_name"}]"
    }
  }
  set deepest 0
  dict for {pin_name endpoint} $endpoints {
    set deepest [expr {max($deepest, [dict get $walked [get_full_name [dict get $endpoint driver]] depth])}]
  }
  puts [format "structure %s: %d repair cells, %d nets over their fanout, deepest %d tree cells (limit %d), %d repair cells on the bypass alone" \
    $name [llength $repairs] [llength $fanouts] $deepest $max_depth $bypass_repairs]
  if {[llength $deep]} {
    lappend failures "[llength $deep] pins deeper than $max_depth tree cells, first [lindex [lsort $deep] 0]"
  }
}

foreach failure $failures {
  puts "FAIL reset tree $name: $failure"
}
if {[llength $failures]} {
  error "FAIL reset tree $name: [llength $failures] failures"
}
puts "reset tree $name: PASS"
