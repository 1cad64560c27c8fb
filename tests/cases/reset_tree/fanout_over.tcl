# Copy of a layout with one more reset pin on a leaf than its limit: the
# first leaf by name within its limit takes reset pins from the leaves
# after it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set limit $::env(LIMIT)

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# loads as the check counts them, antenna diodes aside
proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set outputs 0
    foreach other [[$term getInst] getITerms] {
      if {[$other isOutputSignal]} { incr outputs }
    }
    if {$outputs} { incr count }
  }
  return $count
}

# Leaves are the tree's level-0 buffers, or any buffer on a reset pin
# where the layout has no tree.
set leaves [dict create]
set any [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$driver_inst getMaster] getName]]} continue
  dict lappend any [$net getName] $pin
  if {[regexp {^rst_.+_0_[0-9]+$} [$driver_inst getName]]} {
    dict lappend leaves [$net getName] $pin
  }
}
if {[dict size $leaves] == 0} {
  set leaves $any
}
set names [lsort [dict keys $leaves]]
set target ""
foreach name $names {
  set net [$block findNet $name]
  if {[load_count $net] <= $limit} {
    set target $net
    break
  }
}
if {$target eq ""} {
  error "no leaf within $limit loads"
}
set moved 0
foreach name $names {
  if {$name eq [$target getName]} continue
  if {[load_count $target] > $limit} break
  set pin [lindex [dict get $leaves $name] 0]
  [$pin getNet] setDoNotTouch 0
  $target setDoNotTouch 0
  $pin disconnect
  $pin connect $target
  incr moved
}
if {[load_count $target] <= $limit} {
  error "could not take [$target getName] over $limit loads"
}
set driver [driver_of $target]
puts "overloaded [[$driver getInst] getName]/[[$driver getMTerm] getName] with [load_count $target] loads, $moved moved"
write_db $::env(OUTPUT)
