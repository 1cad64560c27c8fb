# Laholm-TPG partition, functional mode

# clocks
set core_period 8.3167
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test controls
# A chip in the system never shifts its scan chains, and its reset bypass
# stays off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# port budgets
# Every partition port is registered on both sides of the boundary, so the top
# and the partition get half a cycle each for the wire between the registers.
set boundary [expr {$core_period / 2}]
set outside [at_mean_arrival clk_core]

# samples from the input stage
set_input_delay {*}$outside -max $boundary [get_ports {smp_data[*] smp_phase[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_phase[*]}]

# candidates to the sorter
set_output_delay {*}$outside -max $boundary [get_ports {cand_found[*] cand_energy[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_found[*] cand_energy[*]}]

# register bus
set_input_delay {*}$outside -max $boundary [get_ports {cfg_addr[*] cfg_wdata[*] cfg_write cfg_read}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_addr[*] cfg_wdata[*] cfg_write cfg_read}]
set_output_delay {*}$outside -max $boundary [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*] cfg_rvalid}]

# reset: the top's run flag and clear, launched on clk_core edges, and the
# core reset port with test mode for the bypass
set_input_delay {*}$outside -max $boundary [get_ports {rst_core_sync_n rst_core_clr_n rst_core_n test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_core_sync_n rst_core_clr_n rst_core_n test_mode}]

# scan chains, timed like the other ports so that stitched chains stay constrained
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
