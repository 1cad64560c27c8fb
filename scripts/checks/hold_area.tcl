# Area of the hold-repair cells against the level's standard-cell area

set limit 0.08

# Hold repair names its buffers hold<N>; the rest of the repair does not.
source [file dirname [info script]]/read_layout.tcl
set total 0.0
set hold 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] \
      || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total [expr {$total + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr count
    dict incr masters [$master getName]
  }
}
if {$count == 0 || $total == 0.0} {
  error "FAIL hold area: no hold-repair cells (hold<N>) in $::env(DATABASE)"
}

set share [expr {$hold / $total}]
puts [format "hold area: %d cells (%s), %.0f um2 of %.0f um2, %.2f%% (limit %.0f%%)" \
  $count [join [lmap {name number} $masters {string cat "$number $name"}] {, }] $hold $total \
  [expr {100 * $share}] [expr {100 * $limit}]]
if {$share >= $limit} {
  error [format "FAIL hold area %.2f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
puts "hold area: PASS"
