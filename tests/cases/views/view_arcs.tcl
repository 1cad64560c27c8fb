# Boundary arcs of the partition's view in a plain timing session, for
# comparison with partition_arcs.tcl on the routed partition

read_liberty $::env(VIEW)
read_verilog [file dirname [info script]]/wrapper.v
link_design wrapper

create_clock -name clk_core -period 40 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_transition 0 [get_ports {clk_core rst_core_n scan_in[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# The derates of the project's constraints, which the view's delays leave out
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Budgets of zero at the ports
set_input_delay 0 -clock clk_core [get_ports {rst_core_n scan_in[3]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[3]}]

foreach minmax {max min} {
  foreach {direction port} {-from scan_in[3] -from rst_core_n -to scan_out[3]} {
    set path [lindex [find_timing_paths $direction [get_ports $port] -path_delay $minmax] 0]
    puts [format "view %s %s slack %.4f" $port $minmax [get_property $path slack]]
  }
}
