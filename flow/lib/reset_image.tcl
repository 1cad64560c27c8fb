# Picture of a level's reset trees: openroad -exit flow/lib/reset_image.tcl
# with DEF, LEFS (space separated, technology first), LIBERTY, IMAGE and
# IMAGE_WIDTH
source [file dirname [info script]]/scan_enable.tcl
source [file dirname [info script]]/reset_tree.tcl
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_liberty $::env(LIBERTY)
read_def $::env(DEF)

# The copies, their bypasses and the tree cells stay, with the wires of the
# nets they drive. Other cells and wires are left out, the blocks kept.
set block [ord::get_db_block]
set kept {}
foreach copy [reset_copies] {
  lappend kept [$copy getName] [[reset_bypass $copy] getName]
}
set shown 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  set keep [expr {$driver ne {} && ([string match rst_* [[$driver getInst] getName]] || \
    [lsearch -exact $kept [[$driver getInst] getName]] >= 0)}]
  set wire [$net getWire]
  if {$keep} {
    incr shown
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match rst_* [$inst getName]] || [lsearch -exact $kept [$inst getName]] >= 0} {
    incr cells
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "reset image: $cells cells and $shown nets of [llength [reset_copies]] regions and their feeds"

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false}]
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
