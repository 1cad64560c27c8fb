# Channels between the partitions in the top's placement

set limit 25.0

source [file dirname [info script]]/read_layout.tcl
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_part(\d)$} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]]
  }
}
if {[llength $boxes] != 4} {
  error "FAIL channels: [llength $boxes] partitions placed in $::env(DATABASE)"
}

# Partitions stand in one column, so each channel is the gap to the next one up
set boxes [lsort -real -index 2 $boxes]
set failures {}
for {set index 0} {$index < 3} {incr index} {
  lassign [lindex $boxes $index] lower lower_x0 - lower_x1 lower_y1
  lassign [lindex $boxes [expr {$index + 1}]] upper upper_x0 upper_y0 upper_x1
  set width [expr {$upper_y0 - $lower_y1}]
  set overlap [expr {min($lower_x1, $upper_x1) - max($lower_x0, $upper_x0)}]
  puts [format "channels: %s to %s %.2f um wide, %.2f um long" $lower $upper $width $overlap]
  if {$width <= 0.0 || $width > $limit || $overlap <= 0.0} {
    lappend failures [format "%s to %s: %.2f um wide over %.2f um" $lower $upper $width $overlap]
  }
}
if {[llength $failures] > 0} {
  error "FAIL channels over $limit um or not between stacked partitions: [join $failures {, }]"
}
puts "channels: PASS"
