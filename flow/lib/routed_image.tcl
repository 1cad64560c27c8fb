# Picture of a routed DEF: openroad -exit flow/lib/routed_image.tcl
# with DEF, LEFS (space separated, technology first), IMAGE and IMAGE_WIDTH
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Signal wires over the cells, without the supply grid
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
