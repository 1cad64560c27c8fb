# Laholm-TPG partition, scan shift mode

# clocks
# The tester drives the clock at 25 MHz while shifting.
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test controls
# scan_en is timed, not held. The tester lowers it after the last shift edge
# for one capture pulse and raises it again, so every scan-enable pin and
# clock-gate test enable gets setup and hold against the shift clock, and the
# capture paths are timed at the shift period.
# test_mode stays 1 for the whole test, so the reset comes from the port
# past the partition's copy.
set_case_analysis 1 [get_ports test_mode]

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
# As in functional mode, half of the shift cycle on each side of the boundary.
set boundary [expr {$shift_period / 2}]
set outside [at_mean_arrival clk_core]

# scan chains and their enable
# scan_en reaches the partition through the top's distribution, inside the
# same half shift period as the chains.
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set_input_delay {*}$outside -max $boundary [get_ports {smp_data[*] smp_phase[*] cfg_addr[*] cfg_wdata[*] cfg_write cfg_read rst_core_sync_n rst_core_clr_n rst_core_n test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_phase[*] cfg_addr[*] cfg_wdata[*] cfg_write cfg_read rst_core_sync_n rst_core_clr_n rst_core_n test_mode}]
set_output_delay {*}$outside -max $boundary [get_ports {cand_found[*] cand_energy[*] cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_found[*] cand_energy[*] cfg_rdata[*] cfg_rvalid}]
