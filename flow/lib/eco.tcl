# Post-route ECO on extracted wires, with repair and incremental reroute

# Margins under which a slack counts as failing. Both default to 0, which
# is sign-off's own criterion. A scratch run can raise them to see the
# repair path work (ECO_SETUP_MARGIN=0.5, say).
proc eco_margin {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return 0.0
}

# Extracted wires for every scene. The timer sees an extraction only once
# its SPEF is read back.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef $::env(BUILD_DIR)/$name.spef
}

# Endpoints whose worst slack on one side lies under the margin, over all
# scenes
proc eco_failing_ends {side margin} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 1e-6}]]
  set pins {}
  foreach end $ends {
    dict set pins [get_full_name [$end pin]] 1
  }
  return [dict size $pins]
}

# Worst slacks by scene and counts by violation class
proc eco_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set figures "setup $name" [format %.3f [sta::worst_slack -max -scene $name]]
    dict set figures "hold $name" [format %.3f [sta::worst_slack -min -scene $name]]
  }
  dict set figures "setup ends" [eco_failing_ends max $::eco_setup_margin]
  dict set figures "hold ends" [eco_failing_ends min $::eco_hold_margin]
  dict set figures "max slew" [sta::max_slew_violation_count]
  dict set figures "max capacitance" [sta::max_capacitance_violation_count]
  dict set figures "max fanout" [sta::max_fanout_violation_count]
  return $figures
}

proc eco_violation_total {figures} {
  set total 0
  foreach class {"setup ends" "hold ends" "max slew" "max capacitance" "max fanout"} {
    incr total [dict get $figures $class]
  }
  return $total
}

# Violations in a router report
proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc eco_failing_classes {figures} {
  set classes {}
  foreach class {"setup ends" "hold ends" "max slew" "max capacitance" "max fanout"} {
    if {[dict get $figures $class] > 0} {
      lappend classes $class
    }
  }
  return $classes
}

# Every instance with its master and place, and every signal net with its
# pins, for the comparison after the repair
proc eco_snapshot {} {
  set insts {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {iterm_name $iterm}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

proc is_fill {master} {
  return [string match sg13g2_fill_* $master]
}

# Instances and nets that differ between two snapshots. Fill is counted
# apart, since it is removed and placed again around every repair: a fill
# cell counts as old or new where its name, cell or place differs.
proc eco_changes {before after} {
  lassign $before insts_before nets_before
  lassign $after insts_after nets_after
  set changes [dict create resized {} inserted {} removed {} moved {} fill_removed 0 fill_placed 0 nets {}]

  dict for {name place} $insts_after {
    set master [lindex $place 0]
    set old [expr {[dict exists $insts_before $name] ? [dict get $insts_before $name] : ""}]
    if {[is_fill $master] || [is_fill [lindex $old 0]]} {
      if {$old ne $place} {
        dict incr changes fill_placed
      }
    } elseif {$old eq ""} {
      dict lappend changes inserted "$name $master"
    } elseif {[lindex $old 0] ne $master} {
      dict lappend changes resized "$name [lindex $old 0] $master"
    } elseif {[lrange $old 1 2] ne [lrange $place 1 2]} {
      dict lappend changes moved $name
    }
  }
  dict for {name place} $insts_before {
    set new [expr {[dict exists $insts_after $name] ? [dict get $insts_after $name] : ""}]
    if {[is_fill [lindex $place 0]]} {
      if {$new ne $place} {
        dict incr changes fill_removed
      }
    } elseif {$new eq ""} {
      dict lappend changes removed "$name [lindex $place 0]"
    }
  }

  # nets whose pins changed, and every net on a new, resized or moved cell
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set block [ord::get_db_block]
  foreach entry [concat [dict get $changes inserted] [dict get $changes resized] [dict get $changes moved]] {
    set inst [$block findInst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict set changes nets [lsort [dict keys $touched]]
  return $changes
}

# Legalizes new and resized cells only. Every other cell is locked where
# it stands and gets its own status back afterwards.
proc eco_place {before} {
  lassign $before insts_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
      continue
    }
    if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

# One round of repair on the failing classes, then fill and the reroute of
# the nets that the round touched
proc eco_repair {classes fill_cells} {
  set before [eco_snapshot]
  remove_fillers
  global_route -start_incremental

  # Limits first, then setup by sizing alone and only then with buffers,
  # then hold wherever it fails by now. Setup repair runs without its
  # last-resort changes to the clock tree, because clock nets may take only
  # the cells that the clock rule allows.
  if {[lsearch -regexp $classes {max (slew|capacitance|fanout)}] >= 0} {
    repair_design
  }
  if {"setup ends" in $classes} {
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning -skip_pin_swap -skip_last_gasp
    if {[eco_failing_ends max $::eco_setup_margin] > 0} {
      repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp
    }
  }
  if {"hold ends" in $classes || [eco_failing_ends min $::eco_hold_margin] > 0} {
    repair_timing -hold -hold_margin $::eco_hold_margin
  }

  eco_place $before
  filler_placement $fill_cells
  global_connect

  # Wires of every touched net are taken up and routed again
  set changes [eco_changes $before [eco_snapshot]]
  set block [ord::get_db_block]
  foreach name [dict get $changes nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/7_eco_drc.rpt -verbose 1
}

# The report: figures before and after, and what changed by class
proc eco_report {design rounds before_figures after_figures changes notes} {
  if {$rounds == 0} {
    set lines [list "$design ECO: nothing fails on extracted wires, no change made"]
  } elseif {[llength [eco_failing_classes $after_figures]] > 0} {
    set lines [list "$design ECO: still failing after $rounds round(s) of repair"]
  } else {
    set lines [list "$design ECO: repaired in $rounds round(s)"]
  }
  lappend lines "margins: setup [format %.3f $::eco_setup_margin] ns, hold [format %.3f $::eco_hold_margin] ns"
  lappend lines {*}$notes

  lappend lines "" [format "%-24s %10s %10s" "worst slack (ns)" before after]
  dict for {key value} $before_figures {
    if {[regexp {^(setup|hold) } $key] && ![string match "* ends" $key]} {
      lappend lines [format "%-24s %10s %10s" $key $value [dict get $after_figures $key]]
    }
  }
  lappend lines "" [format "%-24s %10s %10s" "violations" before after]
  foreach key {"setup ends" "hold ends" "max slew" "max capacitance" "max fanout"} {
    lappend lines [format "%-24s %10s %10s" $key [dict get $before_figures $key] [dict get $after_figures $key]]
  }

  lappend lines "" "changes"
  foreach {key title} {resized "cells resized" inserted "cells inserted" removed "cells removed" \
                         moved "cells moved" nets "nets rerouted"} {
    lappend lines [format "%-24s %10d" $title [llength [dict get $changes $key]]]
  }
  set tally {}
  foreach entry [dict get $changes inserted] {
    dict incr tally [lindex $entry 1]
  }
  dict for {master count} $tally {
    lappend lines [format "%-24s %10d" "  $master" $count]
  }
  lappend lines [format "%-24s %10s" "fill cells, old / new" \
    "[dict get $changes fill_removed] / [dict get $changes fill_placed]"]
  puts [join $lines \n]

  foreach {key title} {resized "resized (instance, from, to)" inserted "inserted (instance, cell)" \
                         removed "removed (instance, cell)" moved "moved" nets "rerouted"} {
    if {[llength [dict get $changes $key]] > 0} {
      lappend lines "" $title
      foreach entry [dict get $changes $key] {
        lappend lines "  $entry"
      }
    }
  }
  set report [open $::env(BUILD_DIR)/7_eco.rpt w]
  puts $report [join $lines \n]
  close $report
}

# The whole stage on a loaded, constrained and routed database. Repair
# runs up to three rounds while each gains, and a class that still fails
# then stops the flow.
proc run_eco {design clock_ports} {
  set ::eco_setup_margin [eco_margin ECO_SETUP_MARGIN]
  set ::eco_hold_margin [eco_margin ECO_HOLD_MARGIN]
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

  eco_extract 7_eco_before
  set before_figures [eco_figures]
  set figures $before_figures
  set before [eco_snapshot]
  set rounds 0
  while {[llength [set classes [eco_failing_classes $figures]]] > 0 && $rounds < 3} {
    incr rounds
    puts "ECO round $rounds: [join $classes {, }]"
    set failing [eco_violation_total $figures]
    eco_repair $classes $fill_cells
    eco_extract 7_eco
    set figures [eco_figures]
    if {[eco_violation_total $figures] >= $failing} {
      break
    }
  }

  # The router may leave the violations that detailed route left, but no
  # new ones.
  set notes {}
  if {$rounds > 0} {
    set routed [drc_count $::env(BUILD_DIR)/6_route_drc.rpt]
    set patched [drc_count $::env(BUILD_DIR)/7_eco_drc.rpt]
    lappend notes "routing violations: $patched after the ECO, $routed after detailed route"
  }
  eco_report $design $rounds $before_figures $figures [eco_changes $before [eco_snapshot]] $notes

  check_placement -verbose
  check_clock_cells $clock_ports
  if {$rounds > 0} {
    check_supply_pins
    check_antennas -report_file $::env(BUILD_DIR)/7_eco_antenna.rpt
    if {$patched > $routed} {
      error "ECO routing leaves $patched violations, detailed route left $routed"
    }
  }
  set classes [eco_failing_classes $figures]
  if {[llength $classes] > 0} {
    error "ECO leaves failures after $rounds rounds: [join $classes {, }]"
  }
  write_stage 7_eco
}
