# IHP SG13G2 views, tracks and wire values shared by both levels

set ::kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

array set ::kit_corner_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
array set ::kit_corner_sram {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}

# Technology and cell LEF come from the flow platform, whose layers, vias
# and cells sign-off holds the layout to; Liberty is the kit's, as in
# synthesis.
proc read_kit_views {corner srams} {
  read_lef $::kit_platform/lef/sg13g2_tech.lef
  read_lef $::kit_platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $::kit_dir/sg13g2_sram/lef/$sram.lef
  }

  read_liberty $::kit_dir/sg13g2_stdcell/lib/$::kit_corner_lib($corner).lib
  foreach sram $srams {
    read_liberty $::kit_dir/sg13g2_sram/lib/${sram}_$::kit_corner_sram($corner).lib
  }
}

# Slow and fast corners in one session, for the clock tree and hold repair
proc read_kit_corners {srams} {
  define_corners slow fast
  read_lef $::kit_platform/lef/sg13g2_tech.lef
  read_lef $::kit_platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $::kit_dir/sg13g2_sram/lef/$sram.lef
  }
  foreach corner {slow fast} {
    read_liberty -corner $corner $::kit_dir/sg13g2_stdcell/lib/$::kit_corner_lib($corner).lib
    foreach sram $srams {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${sram}_$::kit_corner_sram($corner).lib
    }
  }
}

# Cells off the approved list, one pattern a line
proc set_kit_dont_use {} {
  set patterns {}
  set file [open $::env(DONT_USE)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend patterns $line
    }
  }
  close $file

  # Clock gates and antenna diodes are placed on purpose, never by repair
  lappend patterns sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_antennanp
  set_dont_use $patterns
}

# The kit's Metal1 to Metal5 pitches miss the cell grid. Tracks at 0.48 in x
# (the site width) and 0.42 in y (a ninth of the row) meet every cell pin.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Metal2 carries most pin access, so it gets the largest cut
array set ::kit_layer_adjustment {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

proc set_kit_wire_values {} {
  source $::kit_platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach {layer adjustment} [array get ::kit_layer_adjustment] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Scan twin of every flop that synthesis may use
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc write_stage {name} {
  set build_dir $::env(BUILD_DIR)
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}

# Timing and area of a stage, as a report and as name-value lines for the
# run records
proc report_stage {name} {
  set build_dir $::env(BUILD_DIR)
  set report $build_dir/$name.rpt
  sta::redirect_file_begin $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
  report_design_area
  sta::redirect_file_end

  set figures [open $build_dir/$name.figures w]
  puts $figures "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
  puts $figures "wns_ns [format %.3f [expr {min(0.0, [sta::worst_slack -max])}]]"
  puts $figures "tns_ns [format %.3f [sta::total_negative_slack -max]]"
  puts $figures "hold_wns_ns [format %.3f [expr {min(0.0, [sta::worst_slack -min])}]]"
  puts $figures "cell_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
  foreach {key value} [array get ::stage_figures] {
    puts $figures "$key $value"
  }
  close $figures
}

# Stops the flow on constraints that leave an endpoint untimed or a clock
# pin unclocked. Endpoints matching one of the exempt patterns are listed
# but let through.
proc check_constraints {{exempt {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]

  set gaps {}
  set let_through {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match "Warning: There are*" $line]} {
      set heading $line
      continue
    }
    if {$line eq "" || [string match {\[*} $line] || ![info exists heading]} {
      continue
    }
    set exempted 0
    if {[string match "*unconstrained endpoints*" $heading]} {
      foreach pattern $exempt {
        if {[string match $pattern $line]} {
          set exempted 1
        }
      }
    }
    if {$exempted} {
      lappend let_through $line
    } else {
      lappend gaps "$heading $line"
    }
  }
  foreach pin $let_through {
    puts "untimed synchronizer input: $pin"
  }
  if {[llength $gaps] > 0} {
    error "constraints leave gaps:\n[join $gaps \n]"
  }
}

# Stops the flow on any supply pin off the grid's nets
proc check_supply_pins {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
  }
}
