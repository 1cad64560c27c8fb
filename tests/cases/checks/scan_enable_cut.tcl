# Copy of a layout with the first scan flop's SCE taken off scan_en and left open
read_db $::env(DATABASE)
set block [ord::get_db_block]
set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [[$pin getNet] getName]
  [$pin getNet] setDoNotTouch 0
  $pin disconnect
  set cut "[$inst getName]/SCE from $net"
  break
}
if {$cut eq ""} {
  error "no scan flop with SCE on a net"
}
puts "cut $cut"
write_db $::env(OUTPUT)
