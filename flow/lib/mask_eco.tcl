# Metal-only change on a routed database: spares taken off their ties and
# wired into the logic, every cell and fill cell left where it stands

source $::env(FLOW_DIR)/lib/metal_trial.tcl

set ::eco_used {}
set ::eco_touched {}
set ::eco_notes {}
set ::eco_new_nets {}
set ::eco_fanout_limit 8

proc eco_note {text} {
  lappend ::eco_notes $text
  puts $text
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# Names as the database holds them, with the brackets of a flattened
# hierarchy escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A spare is free while every input sits on its own tie nets
proc spare_free {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {$net eq "NULL" || [$net getName] ni [list ${name}_low ${name}_high]} {
      return 0
    }
  }
  return 1
}

# Takes a free spare of an island for the change, renamed where it becomes
# a register of the RTL
proc take_spare {island cell index {name ""}} {
  set spare_name spare_${island}_${cell}_${index}
  set inst [inst_named $spare_name]
  if {[[$inst getMaster] getName] ne "sg13g2_$cell"} {
    error "$spare_name is a [[$inst getMaster] getName]"
  }
  if {![spare_free $inst]} {
    error "$spare_name is not free"
  }
  $inst setDoNotTouch 0
  if {$name ne ""} {
    $inst rename [escaped $name]
  }
  lappend ::eco_used [list $island $spare_name [$inst getName] [[$inst getMaster] getName]]
  return $inst
}

# Moves an input from its present net (a tie net or a net of the logic) to another
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A new net on an output
proc drive {inst pin name} {
  set block [ord::get_db_block]
  if {[$block findNet [escaped $name]] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block [escaped $name]]
  lappend ::eco_new_nets [$net getName]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $net
}

proc move_loads {from to {except {}}} {
  foreach iterm [net_loads $from] {
    if {[$iterm getInst] in $except} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $to
  }
  touch $from
  touch $to
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# The net of a signal's buffer tree, of the same polarity, whose nearest pin
# lies closest to a point, and that distance
proc nearest_copy {name point} {
  set best {}
  set queue [list [list [net_named $name] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} {
      foreach iterm [$net getITerms] {
        set d [distance [term_point $iterm] $point]
        if {$best eq {} || $d < [lindex $best 1]} {
          set best [list $net $d]
        }
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst] && ![string match spare_* [$inst getName]]} {
        set out [pin_net $inst [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        lappend queue [list $out [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $best
}

# A flop of the release's chains: neither a spare nor one that the change took
proc scan_flop {inst} {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {[$inst getName] ni [lmap entry $::eco_used {lindex $entry 2}]}]
}

# The leaf net on a flop pin (RESET_B or SCE) nearest to a point that has
# room for count more loads under the fanout limit. With none within the
# radius the nearest leaf is split: a spare buffer takes its loads nearest
# to the island, so that neither it nor the leaf drives more than the limit.
proc leaf_for {pin point count radius island buffer} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    set net [pin_net $inst $pin]
    set d [distance [inst_center $inst] $point]
    set name [$net getName]
    if {![dict exists $leaves $name] || $d < [lindex [dict get $leaves $name] 1]} {
      dict set leaves $name [list $net $d]
    }
  }
  set sorted [lsort -integer -index 1 [dict values $leaves]]
  foreach entry $sorted {
    lassign $entry net d
    if {$d > [ord::microns_to_dbu $radius]} {
      break
    }
    set loads [llength [net_loads $net]]
    if {$loads + $count <= $::eco_fanout_limit} {
      eco_note [format "%s leaf %s: %d loads, %d more, nearest pin %.1f um from the island" $pin [$net getName] \
        $loads $count [ord::dbu_to_microns $d]]
      return $net
    }
  }
  lassign [lindex $sorted 0] net d
  set loads [net_loads $net]
  set buffer [take_spare $island $buffer 0]
  set moved [expr {[llength $loads] + 1 - $::eco_fanout_limit}]
  set by_distance [lsort -integer -index 1 [lmap iterm $loads {list $iterm [distance [term_point $iterm] $point]}]]
  set out [drive $buffer X "eco_[$net getName]_split"]
  hook $buffer A $net
  foreach entry [lrange $by_distance 0 [expr {$moved - 1}]] {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $name] connect $out
  }
  eco_note [format "%s leaf %s split: %d loads, %s takes %d of them and the %d new" $pin [$net getName] \
    [llength $loads] [$buffer getName] $moved $count]
  return $out
}

# Chain links (a flop's Q straight into the next flop's SCD) and the one
# that a group of flops at a point lengthens least
proc nearest_link {point} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    set source [pin_net $inst SCD]
    set driver [net_driver $source]
    set previous [$driver getInst]
    if {![scan_flop $previous] || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    set a [inst_center $previous]
    set b [inst_center $inst]
    set detour [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
    if {$best eq {} || $detour < [lindex $best 2]} {
      set best [list $previous $inst $detour]
    }
  }
  return $best
}

# Stitches flops into the chain whose link passes nearest: the previous
# flop's Q into the first SCD, each Q into the next SCD, the last Q into
# the flop that followed
proc stitch {flops point} {
  lassign [nearest_link $point] previous next detour
  set source [pin_net $previous Q]
  foreach flop $flops {
    hook $flop SCD $source
    set source [pin_net $flop Q]
  }
  hook $next SCD $source
  eco_note [format "chain: %s, then %s, then %s (%.1f um longer)" [$previous getName] \
    [join [lmap flop $flops {$flop getName}] ", "] [$next getName] [ord::dbu_to_microns $detour]]
}

# Checks a tapped net against the function the change relies on, by its
# driver's cell and input nets
proc expect_driver {name master inputs} {
  set driver [net_driver [net_named $name]]
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne $master} {
    error "net $name is driven by [[$inst getMaster] getName], not $master"
  }
  foreach {pin net} $inputs {
    set actual [[pin_net $inst $pin] getName]
    if {$actual ne [escaped $net]} {
      error "net $name: pin $pin of [$inst getName] is on $actual, not $net"
    }
  }
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [ord::dbu_to_microns [$wire getLength]]
}

# Reroutes the touched nets: incremental global route with jumpers for the
# antenna rule, then detailed route
proc eco_reroute {build_dir} {
  foreach name [dict keys $::eco_touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/mask_eco_drc.rpt -verbose 1
}

# Worst slack at a pin over every scene, or "none" where no path ends there
proc endpoint_slack {pin side} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# A snapshot under the spares' own names, so that a renamed spare counts
# as the same cell
proc snapshot_by_spare_name {} {
  lassign [eco_snapshot] insts nets
  set renamed {}
  foreach entry $::eco_used {
    lassign $entry island spare name
    if {$name ne $spare} {
      dict set renamed $name $spare
      dict set insts $spare [dict get $insts $name]
      dict unset insts $name
    }
  }
  dict for {net pins} $nets {
    set mapped {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [string range $pin 0 [expr {$slash - 1}]]
      if {$slash > 0 && [dict exists $renamed $inst]} {
        set pin "[dict get $renamed $inst][string range $pin $slash end]"
      }
      lappend mapped $pin
    }
    dict set nets $net [lsort $mapped]
  }
  return [list $insts $nets]
}

proc run_mask_eco_checks {design clock_ports before wires_before before_figures slack_before watched} {
  set build_dir $::env(BUILD_DIR)
  set changes [eco_changes $before [snapshot_by_spare_name]]
  set cell_changes [expr {[dict get $changes fill_removed] + [dict get $changes fill_placed]}]
  foreach key {resized inserted removed moved} {
    incr cell_changes [llength [dict get $changes $key]]
  }
  set rerouted [changed_wires $wires_before [wire_signatures]]
  set start_violations [drc_count $build_dir/start_drc.rpt]
  set violations [drc_count $build_dir/mask_eco_drc.rpt]

  check_placement -verbose
  check_clock_cells $clock_ports
  check_supply_pins
  set antenna_report $build_dir/mask_eco_antenna.rpt
  check_antennas -report_file $antenna_report
  write_stage final

  eco_extract final
  set after_figures [eco_figures]

  set lines [list "$design release 1.3.1 metal change: channel mask"]
  lappend lines "" [format "%-40s %9s %9s %9s %9s" "slack (ns), extracted" "setup" "after" "hold" "after"]
  foreach pin $watched {
    lassign [dict get $slack_before $pin] setup hold
    lappend lines [format "%-40s %9s %9s %9s %9s" [string map {"\$_DFF_PN0_" ""} $pin] $setup \
      [endpoint_slack $pin max] $hold [endpoint_slack $pin min]]
  }
  foreach entry $::eco_used {
    lassign $entry island spare name master
    if {$master eq "sg13g2_sdfrbpq_1" && $name ne $spare} {
      set pin "[string map {\\ {}} $name]/D"
      lappend lines [format "%-40s %9s %9s %9s %9s" [string map {"\$_DFFE_PN0P_" ""} $pin] - \
        [endpoint_slack $pin max] - [endpoint_slack $pin min]]
    }
  }
  lappend lines "" [format "%-28s %10s %10s" "worst slack (ns)" before after]
  dict for {key value} $before_figures {
    if {[regexp {^(setup|hold) } $key] && ![string match "* ends" $key]} {
      lappend lines [format "%-28s %10s %10s" $key $value [dict get $after_figures $key]]
    }
  }
  foreach key {"setup ends" "hold ends" "max slew" "max capacitance" "max fanout"} {
    lappend lines [format "%-28s %10s %10s" "failing $key" [dict get $before_figures $key] [dict get $after_figures $key]]
  }

  set by_island {}
  foreach entry $::eco_used {
    dict lappend by_island [lindex $entry 0] $entry
  }
  lappend lines "" "spares used ([llength $::eco_used])"
  dict for {island entries} $by_island {
    lappend lines "  $island ([llength $entries])"
    foreach entry $entries {
      lassign $entry island spare name master
      lappend lines [format "    %-34s %-18s%s" $spare $master [expr {$name ne $spare ? " renamed $name" : ""}]]
    }
  }
  lappend lines "" "steps"
  foreach note $::eco_notes {
    lappend lines "  $note"
  }
  lappend lines "" "nets reconnected ([llength [dict get $changes nets]]), routed length"
  foreach name [dict get $changes nets] {
    set net [[ord::get_db_block] findNet $name]
    set length [expr {$net eq "NULL" ? "removed" : [format "%.1f um" [routed_length $net]]}]
    lappend lines [format "  %-44s %s" $name $length]
  }
  foreach name [dict get $changes nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [net_loads $net]] > $::eco_fanout_limit} {
      lappend lines "  over the fanout limit: $name drives [llength [net_loads $net]] loads"
    }
  }
  lappend lines "" "nets rerouted ([llength $rerouted], wires changed)"
  foreach name $rerouted {
    lappend lines "  $name"
  }
  lappend lines "" [format "cells resized, inserted, removed, moved: %d, %d, %d, %d; fill old / new: %d / %d" \
    [llength [dict get $changes resized]] [llength [dict get $changes inserted]] \
    [llength [dict get $changes removed]] [llength [dict get $changes moved]] \
    [dict get $changes fill_removed] [dict get $changes fill_placed]]
  lappend lines "routing violations: $violations after the change, $start_violations in the release's detailed route"
  # nets of the release that the change taps, for the slack through each
  set tapped [open $build_dir/mask_eco_tapped.txt w]
  foreach name [lsort [dict keys $::eco_touched]] {
    if {$name ni $::eco_new_nets && ![string match spare_* $name]} {
      puts $tapped $name
    }
  }
  close $tapped
  set new [open $build_dir/mask_eco_new_nets.txt w]
  puts $new [join $::eco_new_nets \n]
  close $new

  # spares that the change took, for the spare check
  set used [open $build_dir/mask_eco_used.txt w]
  foreach entry $::eco_used {
    lassign $entry island spare name master
    puts $used "$spare [string map {\\ {}} $name]"
  }
  close $used

  set report [open $build_dir/mask_eco_changes.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]

  if {$cell_changes > 0} {
    error "the change moved, added, removed or resized $cell_changes cells or fill cells"
  }
  if {$violations > $start_violations} {
    error "the change leaves $violations routing violations, the release had $start_violations"
  }
  if {![trial_keeps_classes $before_figures $after_figures]} {
    error "the change leaves new failures: [join [eco_failing_classes $after_figures] {, }]"
  }
  report_stage final
}
