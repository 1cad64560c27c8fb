# Floorplan helpers: ports along an edge, keep-outs around blocks

# Port names matching a pattern, in bit order
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]]
}

# Places ports side by side along one straight stretch of the outline,
# centred on a point of it. The side (west, east, south or north) tells
# which way the core lies: a west edge at x has the core east of it. Pins
# stay on the layer's tracks and wholly inside the die.
proc place_port_group {names layer side at center pitch} {
  set count [llength $names]
  set start [expr {$center - 0.5 * ($count - 1) * $pitch}]
  set half_length 0.36
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      west {
        set location [list [expr {$at + $half_length}] [expr {round($along / 0.42) * 0.42}]]
        set size {0.72 0.2}
      }
      east {
        set location [list [expr {$at - $half_length}] [expr {round($along / 0.42) * 0.42}]]
        set size {0.72 0.2}
      }
      south {
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {$at + $half_length}]]
        set size {0.2 0.72}
      }
      north {
        set location [list [expr {round($along / 0.48) * 0.48}] [expr {$at - $half_length}]]
        set size {0.2 0.72}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Hard keep-out around a block, clipped to the core
proc add_block_halo {inst halo} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set llx [expr {max([ord::dbu_to_microns [$box xMin]] - $halo, [ord::dbu_to_microns [$core xMin]])}]
  set lly [expr {max([ord::dbu_to_microns [$box yMin]] - $halo, [ord::dbu_to_microns [$core yMin]])}]
  set urx [expr {min([ord::dbu_to_microns [$box xMax]] + $halo, [ord::dbu_to_microns [$core xMax]])}]
  set ury [expr {min([ord::dbu_to_microns [$box yMax]] + $halo, [ord::dbu_to_microns [$core yMax]])}]
  create_blockage -region [list $llx $lly $urx $ury] -inst [$inst getName]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set pairs [lmap inst $found {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}
