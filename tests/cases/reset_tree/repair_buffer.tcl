# Copy of a layout with a buffer named as the repair names its own put
# before the reset pin of the first flop that a buffer drives
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

set target ""
foreach inst [lsort -command by_name [$block getInsts]] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  $net setDoNotTouch 0
  set target "[$inst getName]/RESET_B"
  break
}
if {$target eq ""} {
  error "no flop whose reset pin a buffer drives"
}
set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $target] -buffer_name rebuffer -net_name net]
puts "inserted [get_full_name $buffer] before $target"
write_db $::env(OUTPUT)
