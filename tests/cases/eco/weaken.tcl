# Weakened copy of the routed partition, an input for the ECO stage's repair path
#   WEAKEN=paths  data cells on the three worst setup paths at drive 1
#   WEAKEN=clock  the clk_core root buffer as an sg13g2_buf_2, off the clock cell rule
# Reads SOURCE_DB and writes 6_route.odb into BUILD_DIR, with the changed nets rerouted.
source $::env(FLOW_DIR)/tpg_partition/setup.tcl

read_kit_corners [list $tail_sram]
read_db $::env(SOURCE_DB)
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set swaps {}
if {$::env(WEAKEN) eq "clock"} {
  lappend swaps [$block findInst clkbuf_0_clk_core] sg13g2_buf_2
} else {
  foreach end [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [lsearch -exact $swaps $inst] >= 0} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive] || $drive == 1
          || [regexp {df|lgcp} $base] || [$db findMaster ${base}_1] eq "NULL"} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        lappend swaps $inst ${base}_1
      }
    }
  }
}

# Swap and reroute
global_route -start_incremental
foreach {inst master} $swaps {
  puts "weakened [$inst getName] [[$inst getMaster] getName] -> $master"
  $inst swapMaster [$db findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -verbose 0
write_db $::env(BUILD_DIR)/6_route.odb
write_def $::env(BUILD_DIR)/6_route.def
