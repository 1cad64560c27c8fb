# Laholm-TPG top level, functional mode

# clocks
set core_period 8.3167
set dl_period 24.9501
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_dl -period $dl_period [get_ports clk_dl]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_dl]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dl}]

# test controls
# A chip in the system never shifts its scan chains.
set_case_analysis 0 [get_ports scan_en]
# Nor does it bypass the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# The chains only shift in test. In the system their inputs are held still.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_core: samples
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.3 [get_ports {smp_data[*] smp_mark}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_data[*] smp_mark}]

# clk_core: trigger frames
set_output_delay {*}$core_outside -max 3.7 [get_ports {trg_data[*] trg_first}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {trg_data[*] trg_first}]

# clk_core: readout
set_output_delay {*}$core_outside -max 4.2 [get_ports {ro_data[*] ro_valid ro_first}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {ro_data[*] ro_valid ro_first}]

# clk_dl: downlink, timed at the clock pin
set_input_delay -clock clk_dl -max 10.0 [get_ports {dl_data[*]}]
set_input_delay -clock clk_dl -min 0.0 [get_ports {dl_data[*]}]

# scan chains
# Nothing samples the chain ends in the system, so they only get a bound of one core period.
set_max_delay $core_period -to [get_ports {scan_out[*]}]

# resets
# Both resets assert asynchronously and are released through a synchronizer in
# each domain, so they are bounded from the pin to half a core period with the
# clock tree left out.
set_max_delay -ignore_clock_latency [expr {$core_period / 2}] -from [get_ports {rst_core_n rst_dl_n}]
# An asynchronous reset pin has no hold check against either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_dl_n}]

# clk_dl and clk_core crossings
# The clocks are asynchronous. Paths from clk_dl (command FIFO write pointer,
# words and active flag) are bounded to one core period with the clock tree
# left out, so that the bits of a Gray pointer reach their synchronizer within one
# sampling period of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_dl] -to [get_clocks clk_core]
# The read pointer and ready flag going back to clk_dl get the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_dl]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dl] -to [get_clocks clk_core]
# Likewise from clk_core to clk_dl.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dl]
