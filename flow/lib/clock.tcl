# Clock tree helpers: early SRAM clocks and the clock cell rule

# Late rising arrival of the clock at a pin, at the slow corner
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin_name]]
  if {![regexp {\^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no rising clock arrival at $pin_name"
  }
  return $late
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Pins a net drives. The kit's fanout limit of 8 binds clock nets too, so a
# clock net is taken as a new source only while it drives fewer.
proc net_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}
set ::clock_fanout_limit 8

# A clock net at the fanout limit can still take one more pin through a
# twin of its driver, fed from the same input, which arrives at about the
# same time. Returns the net with room, or NULL.
proc net_with_room {net {build 1}} {
  if {[net_loads $net] < $::clock_fanout_limit} {
    return $net
  }
  set block [ord::get_db_block]
  set twin_net [$block findNet "[$net getName]_twin"]
  if {$twin_net ne "NULL" && [net_loads $twin_net] < $::clock_fanout_limit} {
    return $twin_net
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || $twin_net ne "NULL"} {
    return "NULL"
  }
  set cell [$driver getInst]
  set master [$cell getMaster]
  if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    return "NULL"
  }
  set input [[$cell findITerm A] getNet]
  if {[net_loads $input] >= $::clock_fanout_limit} {
    return "NULL"
  }
  if {!$build} {
    return $net
  }
  set copy [odb::dbInst_create $block $master "[$cell getName]_twin"]
  [$copy findITerm A] connect $input
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  set output [$copy findITerm [[$driver getMTerm] getName]]
  $output connect $twin_net
  $copy setLocation {*}[$cell getLocation]
  $copy setPlacementStatus PLACED
  return $twin_net
}

# Sizes the twin driving a net made by net_with_room, once its pin is on it,
# for the output arrival nearest that of the full net's driver
proc size_twin {net} {
  set twin [[driver_iterm $net] getInst]
  if {![string match *_twin [$twin getName]]} {
    return
  }
  regsub {_twin$} [$net getName] {} full_name
  set target [clock_arrival [iterm_name [driver_iterm [[ord::get_db_block] findNet $full_name]]]]
  set best 1e9
  foreach drive {4 8 16} {
    regsub {_\d+$} [[$twin getMaster] getName] _$drive name
    $twin swapMaster [[ord::get_db] findMaster $name]
    set miss [expr {abs([clock_arrival [iterm_name [driver_iterm $net]]] - $target)}]
    if {$miss < $best} {
      set best $miss
      set best_master $name
    }
  }
  $twin swapMaster [[ord::get_db] findMaster $best_master]
}

# Sets the hold uncertainty at the given pin of each macro, which replaces
# the clock's own there, so that a repair with a small margin gives these
# macros' inputs a larger one.
proc set_macro_hold_uncertainty {masters pin uncertainty} {
  foreach master $masters {
    foreach inst [instances_of_master $master] {
      set_clock_uncertainty -hold $uncertainty [get_pins [$inst getName]/$pin]
    }
  }
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Moves a macro's clock pin up its branch of the tree, to the net of the
# same polarity that puts it nearest the middle of the lead range ahead of
# where it was, or else to the earliest such net. Each net up the branch is
# tried with the pin on it, straight and behind one clock buffer of its
# own, because the wire from a far driver takes back part of the lead and
# the buffer gives a step between two levels of the tree. It never passes a
# clock gate, which would leave the macro ungated. Returns the lead.
proc take_clock_early {inst pin lead_range} {
  lassign $lead_range lead_low lead_high
  set middle [expr {0.5 * ($lead_low + $lead_high)}]
  set iterm [$inst findITerm $pin]
  set leaf [clock_arrival [iterm_name $iterm]]
  set leaf_net [$iterm getNet]

  # nets of the same polarity up the branch
  set candidates {}
  set net $leaf_net
  set inversions 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    if {$net ne $leaf_net && $inversions % 2 == 0 && [net_with_room $net 0] ne "NULL"} {
      lappend candidates $net
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }

  # each tried with the pin on it
  set chosen "NULL"
  set best 1e9
  foreach net $candidates {
    foreach buffered {0 1} {
      $iterm disconnect
      if {$buffered} {
        set buffer [add_clock_buffer $net $iterm "[$inst getName]_clock_delay"]
      } else {
        $iterm connect $net
      }
      estimate_parasitics -placement
      set lead [expr {$leaf - [clock_arrival [iterm_name $iterm]]}]
      set miss [expr {$lead < $lead_low ? 1e6 - $lead : abs($lead - $middle)}]
      if {$miss < $best} {
        set chosen [list $net $buffered]
        set best $miss
      }
      if {$buffered} {
        remove_clock_buffer $buffer $iterm
      }
    }
  }
  $iterm disconnect
  if {$chosen eq "NULL"} {
    $iterm connect $leaf_net
    return 0.0
  }
  lassign $chosen net buffered
  set net [net_with_room $net]
  set driver_arrival [clock_arrival [iterm_name [driver_iterm $net]]]
  if {$buffered} {
    add_clock_buffer $net $iterm "[$inst getName]_clock_delay"
  } else {
    $iterm connect $net
  }
  size_twin $net
  estimate_parasitics -placement
  restore_driver $net $driver_arrival
  return [expr {$leaf - [clock_arrival [iterm_name $iterm]]}]
}

# The macro's pin and its wire slow the net's driver, and with it every
# other branch below that net, which then skews against the rest of the
# tree. The driver is sized for the output arrival nearest the one it had.
proc restore_driver {net target} {
  set driver [[driver_iterm $net] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
    return
  }
  set best 1e9
  foreach drive {4 8 16} {
    regsub {_\d+$} $master _$drive name
    $driver swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival [iterm_name [driver_iterm $net]]] - $target)}]
    if {$miss < $best} {
      set best $miss
      set best_master $name
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  puts [format "%s: driver %s sized %s, %.3f ns from its arrival before the macro" \
    [$net getName] [$driver getName] $best_master $best]
}

# A clock buffer of the smallest clock drive from a net to one pin, placed
# beside the pin
proc add_clock_buffer {net iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm connect $output
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_buffer {buffer iterm} {
  set output [[$buffer findITerm X] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Clock nets may be driven only by the clock gates and by buffers and
# inverters of drive 4 and up. The nets are found by following each clock
# port through buffers, inverters and gates.
proc check_clock_cells {ports} {
  set block [ord::get_db_block]
  set todo {}
  foreach port $ports {
    lappend todo [[$block findBTerm $port] getNet]
  }
  set seen {}
  set wrong {}
  set count 0
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    incr count
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_(4|8|16)$|^sg13g2_slgcp_1$} $master]} {
        lappend wrong "[$net getName] ($master)"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]
      } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      set next [[$cell findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend todo $next
      }
    }
  }
  puts "clock nets: $count"
  if {[llength $wrong] > 0} {
    error "[llength $wrong] clock nets driven by other cells, such as [lrange $wrong 0 4]"
  }
}

# Gives a macro a clock gate of its own, a copy of the one on its branch
# with the same enable, clocked from the net of the right polarity above
# the gate that puts the copy's output nearest the middle of the lead range
# ahead of the macro's present clock. The gated registers stay on the
# original gate.
proc clone_gate_early {inst pin lead_range} {
  lassign $lead_range lead_low lead_high
  set iterm [$inst findITerm $pin]
  set leaf [clock_arrival [iterm_name $iterm]]

  # the gate on this branch, and the polarity between it and the pin
  set net [$iterm getNet]
  set inversions 0
  set gate "NULL"
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set gate $cell
      break
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$gate eq "NULL" || $inversions % 2 != 0} {
    return 0.0
  }
  set gate_delay [expr {[clock_arrival [iterm_name [$gate findITerm GCLK]]] \
    - [clock_arrival [iterm_name [$gate findITerm CLK]]]}]

  # the net above the gate, with no inversion, nearest the middle of the range
  set net [[$gate findITerm CLK] getNet]
  set inversions 0
  set source "NULL"
  set middle [expr {0.5 * ($lead_low + $lead_high)}]
  set best 1e9
  while {1} {
    set driver [driver_iterm $net]
    if {$inversions % 2 == 0} {
      set arrival [expr {$driver eq "NULL" ? 0.0 : [clock_arrival [iterm_name $driver]]}]
      set lead [expr {$leaf - $arrival - $gate_delay}]
      if {$lead >= $lead_low && abs($lead - $middle) < $best && [net_with_room $net 0] ne "NULL"} {
        set source $net
        set best [expr {abs($lead - $middle)}]
      }
      if {$lead > $lead_high && $source ne "NULL"} {
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$source eq "NULL"} {
    return 0.0
  }

  # the copy, beside the macro's clock pin
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_early"]
  foreach name {GATE SCE} {
    [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
  }
  set source [net_with_room $source]
  [$copy findITerm CLK] connect $source
  size_twin $source
  set gated [odb::dbNet_create $block "[$gate getName]_early_gclk"]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  $iterm disconnect
  $iterm connect $gated
  set box [$iterm getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  return [expr {$leaf - [clock_arrival [iterm_name $iterm]]}]
}

# Scan shift as a second mode beside func, at both corners, so that hold
# repair covers the shift paths into every SCD pin as well
proc add_shift_mode {sdc} {
  read_sdc -mode shift $sdc
  define_scene shift_slow -mode shift -liberty [lmap lib [get_libs *slow*] {get_name $lib}]
  define_scene shift_fast -mode shift -liberty [lmap lib [get_libs *fast*] {get_name $lib}]
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Worst slacks and hold cells after repair, for the stage report
proc note_repair_figures {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set ::stage_figures(setup_${name}_ns) [format %.3f [sta::worst_slack -max -scene $name]]
    set ::stage_figures(hold_${name}_ns) [format %.3f [sta::worst_slack -min -scene $name]]
  }
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr count
    }
  }
  set ::stage_figures(hold_buffers) $count
  set ::stage_figures(hold_buffer_area_um2) [format %.0f $area]
}
