# Clock nets driven only by the clock gate and by buffers and inverters of drive 4 and up
source [file dirname [info script]]/read_layout.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
if {[catch {check_clock_cells $::env(CLOCK_PORTS)} message]} {
  error "FAIL clock cells: $message"
}
puts "clock cells: PASS"
