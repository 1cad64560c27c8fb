# Picture of a metal change: openroad -exit flow/lib/eco_image.tcl with DEF,
# LEFS (space separated, technology first), USED (the change's spares),
# NETS (its new nets), IMAGE and IMAGE_WIDTH. The spares that the change
# took are boxed, the islands' other spares and the blocks kept, and only
# the change's new wires drawn.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set used {}
foreach line [split [read [open $::env(USED)]] \n] {
  if {[llength $line] == 2} {
    dict set used [string map {[ \\[ ] \\]} [lindex $line 1]] 1
  }
}
set nets {}
foreach line [split [read [open $::env(NETS)]] \n] {
  if {$line ne ""} {
    dict set nets $line 1
  }
}

# Boxes round the used spares, drawn as placement blockages of this session
set margin [ord::microns_to_dbu 3.0]
set boxed 0
foreach inst [$block getInsts] {
  if {[dict exists $used [$inst getName]]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr boxed
  }
}
puts "spares boxed: $boxed"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![dict exists $used $name] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set drawn 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $nets [$net getName]]} {
    incr drawn
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets drawn: $drawn"

set options [list -display_option {Blockages/Placement true} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false}]
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
