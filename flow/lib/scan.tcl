# Scan insertion on the database: flop swap and stitching by location

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_of_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_net"]
    $iterm connect $net
  }
  return $net
}

# Replaces every flop listed in the map by its scan twin under the same
# name and nets, with SCE on the scan enable. The kit's twins have two more
# pins, so the master can't be swapped in place.
proc swap_scan_flops {flop_map scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [net_of_port $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $flop_map $master_name]} {
      continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $flop_map $master_name]]
    set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops into chains by location. Flops are cut into one band per
# chain along band_axis (x or y), in equal counts; each band is walked out
# along its lower half and back along its upper half, so every chain starts
# and ends at the low end of the other axis, where its ports are.
proc order_scan_chains {flops chain_count band_axis} {
  if {$band_axis eq "y"} {
    set band_index 1
    set walk_index 0
  } else {
    set band_index 0
    set walk_index 1
  }
  set placed [lmap inst $flops {list $inst {*}[inst_center $inst]}]
  set sorted [lsort -integer -index [expr {1 + $band_index}] $placed]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain * $total) / $chain_count}]
    set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set band [lrange $sorted $first $last]
    set middle [expr {[llength $band] / 2}]
    set out [lsort -integer -index [expr {1 + $walk_index}] [lrange $band 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index [expr {1 + $walk_index}] [lrange $band $middle end]]
    lappend chains [lmap entry [concat $out $back] {lindex $entry 0}]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage: the clock-domain
# crossing check then sees the scan output as an unsynchronized path.
proc keep_off_chain_end {chain avoid} {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [lsearch -exact $avoid [lindex $chain $position]] >= 0} {
    incr position -1
  }
  if {$position == [llength $chain] - 1} {
    return $chain
  }
  set keeper [lindex $chain $position]
  set chain [lreplace $chain $position $position]
  return [linsert $chain end $keeper]
}

proc connect_scan_chain {chain in_port out_port} {
  set previous [net_of_port $in_port]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [net_of_iterm $inst Q]
  }

  # The RTL ties the scan output low: drop the tie and drive it from the chain
  set block [ord::get_db_block]
  set bterm [$block findBTerm $out_port]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $bterm connect $previous
}

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input "NULL"
    foreach candidate {CLK A} {
      set input [$cell findITerm $candidate]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {scan_masters} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}
