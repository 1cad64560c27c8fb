# scan_en distribution, built by recursive bisection of its loads

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {item x y} triples into groups of at most size items and at most
# span across, cutting across the wider spread each time, so that a group
# stays compact. A sparse region gets groups of fewer loads.
proc bisect_groups {items size span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && max($spread_x, $spread_y) <= $span)} {
    return [list $items]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [bisect_groups [lrange $sorted $first end] $size $span]]
}

# One buffer for a group of loads, placed at their centre of gravity
proc drive_group {group master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign $item iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  return [list $input $x $y]
}

# The net below the port's own buffer, or the port's net if it has none
proc scan_enable_net {port} {
  set net [net_of_port $port]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Rebuilds the loads of net as a tree: leaves of at most leaf_loads loads,
# branches of at most fanout, one root on net. Each level gives its buffer
# cell and the widest span of its groups in um, from the leaves up; the
# last level given serves every level above. A level whose span would leave
# every item alone takes no span, so that the tree ends in one root.
proc build_scan_enable_tree {net leaf_loads fanout levels prefix {delay_cells {}} {repeaters 0}} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [list $iterm] [iterm_point $iterm]]
    }
  }
  set loads [llength $items]
  set level 0
  set size $leaf_loads
  set counts {}
  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] cell span
    set master [$db findMaster $cell]
    set groups [bisect_groups $items $size [expr {$span eq "Inf" ? Inf : round($span * $dbu)}]]
    if {$level > 0 && [llength $groups] == [llength $items]} {
      set groups [bisect_groups $items $size Inf]
    }
    set items {}
    set index 0
    foreach group $groups {
      lappend items [drive_group $group $master "${prefix}_${level}_${index}"]
      incr index
    }
    lappend counts [llength $groups]
    if {[llength $groups] == 1} {
      break
    }
    incr level
    set size $fanout
  }
  set root [lindex $items 0 0]
  $root connect $net
  if {![llength $delay_cells]} {
    place_beside_driver [$root getInst] $net
  }

  # A chain at the driver delays scan_en past the clock tree's insertion.
  # Its first cells are repeaters, spread evenly on the line from the root,
  # which stays at its loads, to the driver.
  set root_point [iterm_point $root]
  set index 0
  foreach cell $delay_cells {
    set input [lindex [drive_group [list [list $root 0 0]] [$db findMaster $cell] "${prefix}_delay_${index}"] 0]
    $input connect $net
    place_beside_driver [$input getInst] $net
    if {$index < $repeaters} {
      lassign $root_point root_x root_y
      set box [[$input getInst] getBBox]
      set share [expr {double($index + 1) / ($repeaters + 1)}]
      [$input getInst] setLocation [expr {round($root_x + ([$box xMin] - $root_x) * $share)}] \
        [expr {round($root_y + ([$box yMin] - $root_y) * $share)}]
    }
    set root $input
    incr index
  }

  # Repair and sizing leave the tree as built.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}_*" [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  puts "scan enable tree on [$net getName]: $loads loads, buffers by level from the leaves [join $counts { }]"
  return $counts
}

# A cell at the net's driver, a port buffer or the port, so that it drives
# the one long wire itself
proc place_beside_driver {inst net} {
  set point {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set point [iterm_point $iterm]
    }
  }
  if {$point eq {}} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$point ne {}} {
    lassign $point x y
    $inst setLocation $x $y
  }
}

# Mean origin of each spare island's cells, ties aside, in DBU
proc spare_island_points {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [string range [[$inst getMaster] getName] 7 end]
    if {![regexp "^spare_(.+)_${cell}_\\d+\$" [$inst getName] -> island]} {
      continue
    }
    lassign [$inst getOrigin] x y
    if {[dict exists $sums $island]} {
      lassign [dict get $sums $island] sum_x sum_y count
    } else {
      lassign {0 0 0} sum_x sum_y count
    }
    dict set sums $island [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  set points {}
  dict for {island sum} $sums {
    lassign $sum sum_x sum_y count
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $points
}

# Moves each cell whose name matches a pattern and whose origin lies farther
# than reach (um, Manhattan) from every spare island straight toward the
# nearest island, until it is reach away. Returns the cells moved.
proc pull_into_spare_reach {patterns reach} {
  set islands [spare_island_points]
  if {![llength $islands]} {
    error "pull_into_spare_reach: no spare island in the design"
  }
  set limit [ord::microns_to_dbu $reach]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    lassign [$inst getOrigin] x y
    set nearest {}
    foreach point $islands {
      lassign $point island_x island_y
      set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $island_x $island_y]
      }
    }
    lassign $nearest distance island_x island_y
    if {$distance > $limit} {
      set share [expr {double($limit) / $distance}]
      $inst setLocation [expr {round($island_x + ($x - $island_x) * $share)}] \
        [expr {round($island_y + ($y - $island_y) * $share)}]
      puts [format "spare reach: %s moved %.1f um from (%.1f, %.1f) toward the island at (%.1f, %.1f)" $name \
        [ord::dbu_to_microns [expr {$distance - $limit}]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $island_x] [ord::dbu_to_microns $island_y]]
      incr moved
    }
  }
  return $moved
}

# Loads on every net of the tree, and the nets with more than limit
proc check_scan_enable_tree {prefix limit} {
  set worst 0
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}_*" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set worst [expr {max($worst, $loads)}]
    if {$loads > $limit} {
      lappend over [$net getName]
    }
  }
  if {[llength $over]} {
    error "scan enable nets over $limit loads: $over"
  }
  return $worst
}
