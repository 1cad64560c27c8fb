# scan_en distribution, built by recursive bisection of its loads

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {item x y} triples into groups of at most size items, cutting
# across the wider spread each time, so that a group stays compact.
proc bisect_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [bisect_groups [lrange $sorted $first end] $size]]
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
# branches of at most fanout, one root on net. cells names the buffer of
# each level from the leaves up; the last serves every level above.
proc build_scan_enable_tree {net leaf_loads fanout cells prefix} {
  set db [ord::get_db]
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
    set master [$db findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set groups [bisect_groups $items $size]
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
  [lindex $items 0 0] connect $net
  puts "scan enable tree on [$net getName]: $loads loads, buffers by level from the leaves [join $counts { }]"
  return $counts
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
