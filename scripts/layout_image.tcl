# Layout picture from a DEF: openroad -exit scripts/layout_image.tcl
# with DEF, LEFS (space separated, technology first) and IMAGE set
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE)
