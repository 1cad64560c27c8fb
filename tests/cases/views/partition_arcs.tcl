# The same boundary paths as view_arcs.tcl, timed on the routed partition
# as its view was written (FLOW_DIR, BUILD_DIR, SDC and CORNER as for the view)

source $::env(FLOW_DIR)/tpg_partition/setup.tcl
read_kit_views $::env(CORNER) [list $tail_sram]
read_db $::env(BUILD_DIR)/final.odb

set_kit_wire_values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The view holds no uncertainty and no port budget
set_clock_uncertainty 0 [get_clocks clk_core]
set_input_delay 0 -clock clk_core [get_ports {rst_core_n scan_in[3]}]
set_output_delay 0 -clock clk_core [get_ports {scan_out[3]}]

foreach minmax {max min} {
  foreach {direction port} {-from scan_in[3] -from rst_core_n -to scan_out[3]} {
    set path [lindex [find_timing_paths $direction [get_ports $port] -path_delay $minmax] 0]
    puts [format "partition %s %s slack %.4f" $port $minmax [get_property $path slack]]
  }
}
