# Reset distribution: the regions' reset_stage copies, their trees, and the
# nets that feed them. Needs scan_enable.tcl for the bisection tree.

# Each region's copy of its generator's final stage
proc reset_copies {} {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_reset(_[a-z]+)?\\?\.hold_n} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend copies $inst
    }
  }
  if {![llength $copies]} {
    error "no reset_stage copies found"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
}

# Short name of a copy's region: u_reset_frame gives frame, the partition's
# own u_reset gives part
proc reset_region {copy} {
  if {[regexp {^u_reset_([a-z]+)\\?\.} [$copy getName] -> region]} {
    return $region
  }
  return part
}

# The test_mode bypass that the copy feeds, past any buffer that placement
# put between them
proc reset_bypass {copy} {
  set nets [list [[$copy findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
        return [$iterm getInst]
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  error "no bypass after [$copy getName]"
}

proc reset_region_net {copy} {
  return [[[reset_bypass $copy] findITerm X] getNet]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_reset_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [string match rst_* $name]
  }
  return [expr {$name eq "RESET_B" || $name eq "SET_B"}]
}

# Every net on the way to a reset pin, from the first flop output or port
# upstream: the generators' outputs, the copies' inputs and outputs, and the
# nets into a partition's reset pins. Ties and test_mode, a mux's select,
# are no reset nets.
proc reset_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [is_reset_pin $iterm] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  foreach copy [reset_copies] {
    lappend pending [[$copy findITerm D] getNet]
  }
  array set seen {}
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [$net getName]
    if {[info exists seen($name)] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set seen($name) 1
    set driver [net_driver $net]
    if {$driver ne {} && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend nets $net
    if {$driver eq {}} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "S" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $nets
}

# A copy's own output also carries its scan chain, whose hold repair must
# reach the next flop, so only the nets from the bypass on are kept.
proc set_reset_nets_kept {kept} {
  set outputs {}
  foreach copy [reset_copies] {
    lappend outputs [[[$copy findITerm Q] getNet] getName]
  }
  foreach net [reset_nets] {
    if {[lsearch -exact $outputs [$net getName]] < 0} {
      $net setDoNotTouch $kept
    }
  }
}

proc iterm_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Loads of a net past any buffers on it
proc loads_past_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# A copy and its bypass sit at the centre of the region's loads
proc place_reset_copy {copy} {
  lassign [iterm_centre [loads_past_buffers [reset_region_net $copy]]] x y
  foreach inst [list $copy [reset_bypass $copy]] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [list $x $y]
}

# Point of a net's driver, port or cell
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne {}} {
    return [iterm_point $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# buf_8 repeaters every repeat_um on the line from a tree's root to its
# driver, and one beside the driver
proc trunk_cells {net centre repeat_um} {
  set point [driver_point $net]
  if {$point eq {}} {
    return [list {} 0 0]
  }
  lassign $point driver_x driver_y
  lassign $centre centre_x centre_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
  set repeaters [expr {int($distance / $repeat_um)}]
  if {$repeaters == 0} {
    return [list {} 0 $distance]
  }
  return [list [lrepeat [expr {$repeaters + 1}] sg13g2_buf_8] $repeaters $distance]
}

# Buffers that placement and repair put on the reset nets go before the
# trees are built: each one's loads move to its input net.
proc remove_reset_buffers {} {
  set removed 0
  while {1} {
    set buffers {}
    foreach net [reset_nets] {
      set driver [net_driver $net]
      if {$driver eq {}} {
        continue
      }
      set inst [$driver getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match rst_* [$inst getName]]} {
        lappend buffers $inst
      }
    }
    if {![llength $buffers]} {
      break
    }
    foreach inst $buffers {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  return $removed
}

# A net of one load gets buf_8 repeaters spread evenly on the line from
# its driver to the load, and no tree
proc repeat_net {net repeaters prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster sg13g2_buf_8]
  set load [lindex [signal_loads $net] 0]
  lassign [driver_point $net] driver_x driver_y
  lassign [iterm_point $load] end_x end_y
  set kept {}
  for {set index 0} {$index < $repeaters} {incr index} {
    set name "${prefix}_delay_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $load disconnect
    $load connect $output
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    set share [expr {double($index + 1) / ($repeaters + 1)}]
    $buffer setLocation [expr {round($end_x + ($driver_x - $end_x) * $share)}] \
      [expr {round($end_y + ($driver_y - $end_y) * $share)}]
    $buffer setPlacementStatus PLACED
    lappend kept $buffer $output
    set load [$buffer findITerm A]
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Trees
# Each region's net gets a bisection tree whose root sits at its loads,
# beside the copy, which the clock stage put there before its clock tree. Then every other reset net with more than a leaf's
# loads, longer than a leaf's span or far from its driver gets a tree of
# its own, its root fed through repeaters along the line from the driver.
# Cells are named rst_<region>_<level>_<index>, level 0 at the leaves, and
# kept from repair with their nets.
proc build_reset_trees {levels source_levels copies {repeat_um 400}} {
  if {[llength [reset_copies]] != $copies} {
    error "[llength [reset_copies]] reset copies, where the level has $copies: synthesis may have joined them"
  }
  set_reset_nets_kept 0
  puts "reset nets: [remove_reset_buffers] buffers of placement and repair removed"
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set built {}
  set outputs [lmap copy [reset_copies] {[[$copy findITerm Q] getNet] getName}]
  foreach copy [reset_copies] {
    set region [reset_region $copy]
    set net [reset_region_net $copy]
    set counts [build_scan_enable_tree $net 6 8 $levels rst_$region]
    puts "reset tree $region: copy [$copy getName]"
    lappend built $region $counts
  }
  set index 0
  foreach net [reset_nets] {
    set driver [net_driver $net]
    if {$driver ne {} && [string match rst_* [[$driver getInst] getName]]} {
      continue
    }
    if {[lsearch -exact $outputs [$net getName]] >= 0} {
      continue
    }
    set loads [signal_loads $net]
    if {![llength $loads]} {
      continue
    }
    set xs [lmap iterm $loads {lindex [iterm_point $iterm] 0}]
    set ys [lmap iterm $loads {lindex [iterm_point $iterm] 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lassign [trunk_cells $net [iterm_centre $loads] $repeat_um] chain repeaters distance
    if {[llength $loads] == 1} {
      if {$repeaters > 0} {
        repeat_net $net $repeaters rst_src$index
        puts [format "reset repeaters src%d: %s, %.0f um from its driver, %d repeaters" \
          $index [$net getName] $distance $repeaters]
        lappend built src$index [list $repeaters]
        incr index
      }
      continue
    }
    if {[llength $loads] > 6 || $span > 80 || $repeaters > 0} {
      set counts [build_scan_enable_tree $net 6 8 $source_levels rst_src$index $chain $repeaters]
      puts [format "reset tree src%d: %s, %d loads over %.0f um, %.0f um from its driver, %d repeaters" \
        $index [$net getName] [llength $loads] $span $distance $repeaters]
      lappend built src$index $counts
      incr index
    }
  }
  set_reset_nets_kept 1
  return $built
}

# Loads of every tree net, against the leaf and branch limits
proc check_reset_trees {leaf_limit branch_limit} {
  set over {}
  set worst_leaf 0
  set worst_branch 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^rst_[a-z0-9]+_(\d+|delay)_\d+$} [$inst getName] -> level]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [llength [signal_loads $net]]
    if {$level eq "0"} {
      set worst_leaf [expr {max($worst_leaf, $loads)}]
      if {$loads > $leaf_limit} {
        lappend over [$net getName]
      }
    } else {
      set worst_branch [expr {max($worst_branch, $loads)}]
      if {$loads > $branch_limit} {
        lappend over [$net getName]
      }
    }
  }
  if {[llength $over]} {
    error "reset tree nets over their limits: $over"
  }
  return [list $worst_leaf $worst_branch]
}
