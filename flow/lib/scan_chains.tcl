# Scan chains of a final layout, in shift order, traced back from each
# scan output through scan flops, buffers and blocks to its scan input

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

set chains {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $port -> number]} {
    continue
  }
  set net [$bterm getNet]
  set steps {}
  set flops 0
  set buffers 0
  set inversions 0
  set start ""
  for {set guard 0} {$guard < 100000} {incr guard} {
    if {$net eq "NULL"} {
      error "$port: the chain is open after [llength $steps] steps"
    }
    foreach source [$net getBTerms] {
      if {[string match {scan_in\[*\]} [$source getName]]} {
        set start [$source getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "$port: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master findMTerm SCD] ne "NULL"} {
      if {$pin eq "Q_N"} {
        incr inversions
      }
      lappend steps [$inst getName]
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      lappend steps "[$inst getName] [$master getName] scan_in\[$inner\] scan_out\[$inner\]"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1} {
      if {[string match *inv* [$master getName]]} {
        incr inversions
      }
      incr buffers
      set net [[$inst findITerm [lindex [signal_terms $master INPUT] 0]] getNet]
    } else {
      error "$port: the chain runs into [$inst getName] ([$master getName]) at $pin"
    }
  }
  if {$start eq ""} {
    error "$port: no scan input found"
  }
  lappend chains [list $number $start $port $flops $buffers $inversions [lreverse $steps]]
}

set file [open $::env(OUT) w]
puts $file "# Scan chains of [$block getName], traced on its final layout. Each chain lists"
puts $file "# its cells from the scan input to the scan output; a block line stands for"
puts $file "# that block's own chain between the two pins named."
puts $file "# chain scan_in scan_out flops buffers inversions"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain number start port flops buffers inversions steps
  puts $file "chain $number $start $port $flops $buffers $inversions"
  foreach step $steps {
    puts $file "  $step"
  }
  puts "scan chain $number: $start to $port, $flops flops, $buffers buffers, $inversions inversions"
}
close $file
puts "scan chains: [llength $chains]"
