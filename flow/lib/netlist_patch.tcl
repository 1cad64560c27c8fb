# Insertion of a synthesized patch into a routed database

proc inst_pin_center {iterm} {
  return [inst_center [$iterm getInst]]
}

# Loads of each net within the patch's cells
proc patch_net_loads {cells} {
  set loads {}
  foreach cell $cells {
    lassign $cell master name pins
    foreach {pin net} $pins {
      set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
      if {[$mterm getIoType] eq "INPUT"} {
        dict incr loads $net
      }
    }
  }
  return $loads
}

# Names in the database: register outputs and flops under the register
# scope, so that they keep the names that synthesis of the whole design
# gives them, and everything else under the patch prefix
proc patch_register_nets {cells} {
  set nets {}
  foreach cell $cells {
    lassign $cell master name pins
    if {[dict exists $::scan_twins $master]} {
      dict set nets [dict get $pins Q] 1
    }
  }
  return $nets
}

# Creates the patch's cells and nets. inputs maps each input bit to a
# released net; a bit that the patch reads on several pins is fanned out by
# a buffer of its own, so that the released net takes one new load. outputs
# maps each output bit to a released pin, which is moved from its net to
# the patch's output. Bits named in skip are left unconnected. Flops become
# their scan twins. Returns the new instances.
proc patch_insert {cells inputs outputs skip scope prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads [patch_net_loads $cells]
  set register_nets [patch_register_nets $cells]
  set fanout_buffer [$db findMaster sg13g2_buf_2]
  set nets {}
  set new_insts {}

  # inputs
  dict for {bit released_name} $inputs {
    set released [$block findNet $released_name]
    if {$released eq "NULL"} {
      error "patch input $bit: no net $released_name"
    }
    if {![dict exists $loads $bit]} {
      error "patch input $bit is read by no cell"
    }
    if {[dict get $loads $bit] == 1} {
      dict set nets $bit $released
      continue
    }
    set buffer [odb::dbInst_create $block $fanout_buffer [string map {[ \\[ ] \\]} "${prefix}fanout_$bit"]]
    [$buffer findITerm A] connect $released
    set net [odb::dbNet_create $block "${prefix}$bit"]
    [$buffer findITerm X] connect $net
    dict set nets $bit $net
    lappend new_insts $buffer
  }

  # outputs
  dict for {bit target} $outputs {
    lassign $target inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "patch output $bit: no instance $inst_name"
    }
    set net [odb::dbNet_create $block "${prefix}$bit"]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict set nets $bit $net
  }

  # cells and their internal nets
  foreach cell $cells {
    lassign $cell master name pins
    if {[dict exists $::scan_twins $master]} {
      # Instance names keep a bit index escaped, as the netlist reader
      # writes the released flops' names.
      set inst_name [string map {[ \\[ ] \\]} "$scope.$name"]
      set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $inst_name]
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}$name"]
    }
    lappend new_insts $inst
    foreach {pin net_name} $pins {
      if {$net_name in $skip} {
        continue
      }
      if {![dict exists $nets $net_name]} {
        if {[dict exists $register_nets $net_name]} {
          set full "$scope.$net_name"
        } else {
          set full "${prefix}$net_name"
        }
        dict set nets $net_name [odb::dbNet_create $block $full]
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
  }
  return $new_insts
}

# Pins of an instance's signal nets, other than its own
proc neighbour_centers {inst} {
  set centers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend centers [inst_center $cell]
      }
    }
  }
  return $centers
}

# Each new cell goes to the mean of its neighbours' places, released ones
# first; sweeps repeat so that cells between new cells settle too.
proc patch_initial_place {insts} {
  for {set sweep 0} {$sweep < 6} {incr sweep} {
    foreach inst $insts {
      set centers [neighbour_centers $inst]
      if {[llength $centers] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach center $centers {
        lassign $center cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      set count [llength $centers]
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Nets that feed the leaf buffers of a clock and drive fewer pins than the
# fanout limit, each with its room
proc leaf_feed_nets {clock} {
  set feeds {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match "clknet_*_$clock" [$net getName]]} {
      continue
    }
    set leaves 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        incr leaves
      } else {
        incr others
      }
    }
    set room [expr {$::clock_fanout_limit - [net_loads $net]}]
    if {$leaves > 0 && $others == 0 && $room > 0} {
      dict set feeds $net $room
    }
  }
  return $feeds
}

# The new flops in groups of at most group_size, by place, each on a new
# leaf buffer fed from the nearest leaf-feeding net with room
proc patch_clock {flops clock group_size prefix} {
  set block [ord::get_db_block]
  set feeds [leaf_feed_nets $clock]
  set order [lsort -command {apply {{a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $flops]
  set groups [expr {([llength $order] + $group_size - 1) / $group_size}]
  set size [expr {([llength $order] + $groups - 1) / $groups}]
  set buffers {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set center [centroid $members]
    set best ""
    dict for {net room} $feeds {
      if {$room <= 0} {
        continue
      }
      set place [inst_center [[driver_iterm $net] getInst]]
      set gap [distance $place $center]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "no net of the $clock tree has room for a leaf buffer"
    }
    dict incr feeds $best -1
    set name "clkbuf_${prefix}$group"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $best
    set leaf [odb::dbNet_create $block "clknet_${prefix}${group}_$clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    foreach flop $members {
      [$flop findITerm CLK] connect $leaf
    }
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts [format "clock: %s on %s, %d flops, %.0f um from the feed's driver" $name [$best getName] \
      [llength $members] [expr {$best_gap / 1000.0}]]
  }
  return $buffers
}

# Scan enable of each new flop from the nearest scan-enable net with room
proc patch_scan_enable {flops} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || $inst in $flops} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_iterm $net] eq "NULL"} {
      continue
    }
    set room [expr {$::clock_fanout_limit - [net_loads $net]}]
    if {$room > 0} {
      dict set candidates $net $room
    }
  }
  foreach flop $flops {
    set center [inst_center $flop]
    set best ""
    dict for {net room} $candidates {
      if {$room <= 0} {
        continue
      }
      set gap [distance [inst_center [[driver_iterm $net] getInst]] $center]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "no scan-enable net has room"
    }
    [$flop findITerm SCE] connect $best
    dict incr candidates $best -1
  }
}

# The new flops go into the chain after the anchor flop, nearest first
proc patch_stitch {flops anchor_name} {
  set block [ord::get_db_block]
  set anchor [$block findInst $anchor_name]
  if {$anchor eq "NULL"} {
    error "no scan anchor $anchor_name"
  }
  set link [[$anchor findITerm Q] getNet]
  set next {}
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "the chain link after $anchor_name reaches [llength $next] scan inputs"
  }
  set next [lindex $next 0]

  set left $flops
  set here [inst_center $anchor]
  set previous $link
  set order {}
  while {[llength $left] > 0} {
    set best ""
    foreach flop $left {
      set gap [distance [inst_center $flop] $here]
      if {$best eq "" || $gap < $best_gap} {
        set best $flop
        set best_gap $gap
      }
    }
    [$best findITerm SCD] connect $previous
    set previous [[$best findITerm Q] getNet]
    set here [inst_center $best]
    lappend order [$best getName]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  $next disconnect
  $next connect $previous
  puts "scan: [llength $order] flops after $anchor_name, before [[$next getInst] getName]"
  return $order
}

# A new leaf must hang below buffers and inverters only, since a clock gate
# above it would stop the new flops with the gate's own enable
proc check_ungated {net port} {
  set path {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $path
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "[$net getName] is not driven from $port"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "[$net getName] is driven by [$cell getName] ($master), not a buffer or inverter"
    }
    lappend path [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
}
