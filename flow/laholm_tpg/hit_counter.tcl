# laholm_tpg release 1.1: the hit counter inserted into the released routed top
source $::env(FLOW_DIR)/laholm_tpg/setup.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/lib/netlist_patch.tcl
source $::env(PATCH_TCL)

read_top_corners
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
set_kit_dont_use
set_kit_wire_values

set ::eco_setup_margin [eco_margin ECO_SETUP_MARGIN]
set ::eco_hold_margin 0.03
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set prefix eco_hit_
set block [ord::get_db_block]

# Released figures, on the released wires
eco_extract 8_hit_before
set released_figures [eco_figures]
set before [eco_snapshot]

remove_fillers
global_route -start_incremental

# Cut points
set inputs [dict create frame_sent {u_frame_path.tag[12][3]} stage_write u_regs.stage_write stage_read u_regs.stage_read]
for {set bit 0} {$bit < 24} {incr bit} {
  dict set inputs "frame_hits\[$bit\]" "u_frame_path.u_formatter.head_hits\[$bit\]"
}
for {set bit 0} {$bit < 11} {incr bit} {
  dict set inputs "stage_address\[$bit\]" "u_regs.stage_address\[$bit\]"
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set inputs "stage_data\[$bit\]" "u_regs.stage_data\[$bit\]"
}

# The reply register's D inputs: the released value feeds the patch, whose
# output takes the pin
set outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [$block findInst "u_regs.reply_top_data\[$bit\]\$_DFFE_PP0P_"]
  dict set inputs "released_next\[$bit\]" [[[$flop findITerm D] getNet] getName]
  dict set outputs "reply_next\[$bit\]" [list [$flop getName] D]
}

# Core reset from the register map's reset net with the most room
set reset_net ""
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || [set iterm [$inst findITerm RESET_B]] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set room [expr {$::clock_fanout_limit - [net_loads $net]}]
  if {$reset_net eq "" || $room > $reset_room} {
    set reset_net $net
    set reset_room $room
  }
}
if {$reset_room < 1} {
  error "no reset net of the register map has room"
}
dict set inputs rst_n [$reset_net getName]
puts "reset: [$reset_net getName], room for $reset_room"

# Cells, clock, scan
set new_insts [patch_insert $patch_cells $inputs $outputs {clk_core} u_regs $prefix]
set flops [lsearch -all -inline -glob [lmap inst $new_insts {expr {[string match u_regs.* [$inst getName]] ? $inst : ""}}] ?*]
puts "patch: [llength $new_insts] cells, [llength $flops] flops"
patch_initial_place $new_insts
set clock_buffers [patch_clock $flops clk_core 8 $prefix]
foreach buffer $clock_buffers {
  set path [check_ungated [[$buffer findITerm A] getNet] clk_core]
  puts "clock: [$buffer getName] below [llength $path] buffers from clk_core, no gate"
}
lappend new_insts {*}$clock_buffers
patch_scan_enable $flops
patch_stitch $flops $::env(SCAN_ANCHOR)

# Every released cell and net is held, so that repair acts on new ones only
lassign $before released_insts released_nets
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "held: $held released cells and nets"

# Repair on new cells and nets, before routing
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $::eco_hold_margin

eco_place $before
filler_placement $fill_cells
global_connect

# Incremental routing of the touched nets
set changes [eco_changes $before [eco_snapshot]]
foreach name [dict get $changes nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/8_hit_drc.rpt -verbose 1

# Repair on extracted wires, as the released post-route stage does
eco_extract 8_hit
set figures [eco_figures]
set rounds 0
while {[llength [set classes [eco_failing_classes $figures]]] > 0 && $rounds < 3} {
  incr rounds
  puts "repair round $rounds: [join $classes {, }]"
  set failing [eco_violation_total $figures]
  eco_repair $classes $fill_cells
  file rename -force $::env(BUILD_DIR)/7_eco_drc.rpt $::env(BUILD_DIR)/8_hit_drc.rpt
  eco_extract 8_hit
  set figures [eco_figures]
  if {[eco_violation_total $figures] >= $failing} {
    break
  }
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set changes [eco_changes $before [eco_snapshot]]
# The router's own check marks the notch pins of the released route; the
# ECO may leave those, and no new ones.
set released_drc [drc_count $::env(RELEASED_DRC)]
set notes [list "routing violations: [drc_count $::env(BUILD_DIR)/8_hit_drc.rpt] after the ECO, $released_drc after the released route" \
  "repair rounds on extracted wires: $rounds"]
eco_report $design 1 $released_figures $figures $changes $notes
set report [open $::env(BUILD_DIR)/7_eco.rpt]
set lines [lrange [split [read $report] \n] 1 end]
close $report
set report [open $::env(BUILD_DIR)/8_hit.rpt w]
puts $report [join [list "$design hit counter ECO, figures before on the released layout" {*}$lines] \n]
close $report
file delete $::env(BUILD_DIR)/7_eco.rpt

check_placement -verbose
check_clock_cells {clk_core clk_dl}
check_supply_pins
check_antennas -report_file $::env(BUILD_DIR)/8_hit_antenna.rpt
if {[drc_count $::env(BUILD_DIR)/8_hit_drc.rpt] > $released_drc} {
  error "the ECO's routing leaves [drc_count $::env(BUILD_DIR)/8_hit_drc.rpt] violations, the released route $released_drc"
}
set classes [eco_failing_classes $figures]
if {[llength $classes] > 0} {
  error "the ECO leaves failures: [join $classes {, }]"
}
write_stage 8_hit
