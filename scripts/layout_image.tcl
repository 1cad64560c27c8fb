# Layout picture from a DEF: openroad -exit scripts/layout_image.tcl
# with DEF, LEFS (space separated, technology first) and IMAGE set
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, blocks and blockages only: wires and the grid would hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}

set width 500
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
