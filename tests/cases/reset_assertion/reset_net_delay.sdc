# One core period on the net from each reset_stage copy's bypass to its tree,
# added to a copy of the partition's func constraints
foreach copy [get_cells -quiet u_reset*.hold_n*] {
  set copy_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $copy -filter "direction == output"]] \
    -filter "direction == input"]
  foreach load $copy_loads {
    if {[get_property $load name] ne "A0"} continue
    set bypass [get_pins -of_objects [$load instance] -filter "direction == output"]
    set roots [get_pins -quiet -of_objects [get_nets -of_objects $bypass] -filter "direction == input"]
    set_assigned_delay -net -from $bypass -to $roots $core_period
    puts "reset net delay: [get_full_name $bypass] to [llength $roots] pins, $core_period ns"
  }
}
