# Laholm-TPG top level, scan shift mode

# clocks
# The tester drives both clock ports at 25 MHz while shifting.
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_dl -period $shift_period [get_ports clk_dl]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_dl}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dl}]

# test controls
# scan_en is timed, not held. The tester lowers it after the last shift edge,
# pulses one clock for the capture and raises it again, so every scan-enable
# pin and clock-gate test enable gets setup and hold, and the capture paths
# are timed at the shift period.
# test_mode stays 1 for the whole test. The tester drives the flop resets
# itself, past the synchronizers, and holds them inactive while it shifts
# and captures.
set_case_analysis 1 [get_ports test_mode]
# While shifting, the tester holds the sample inputs still.
set_case_analysis 0 [get_ports {smp_data[*] smp_mark}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# scan chains
# Chain 38 holds the clk_dl registers and the others clk_core ones.
set shift_budget 10.0
set dl_chain 38
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $dl_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $shift_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0.0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max $shift_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set dl_outside [at_mean_arrival clk_dl]
set_input_delay {*}$dl_outside -max $shift_budget [get_ports "scan_in\[$dl_chain\]"]
set_input_delay {*}$dl_outside -min 0.0 [get_ports "scan_in\[$dl_chain\]"]
# scan_en also reaches the clk_dl registers and the command FIFO's write-side
# clock gate. The tester sets it in each tester cycle at the same offset from
# either clock's edge, so it gets the same budget against clk_dl.
set_input_delay {*}$dl_outside -max $shift_budget [get_ports scan_en] -add_delay
set_input_delay {*}$dl_outside -min 0.0 [get_ports scan_en] -add_delay
# The tester sees the clock pins, not the registers' mean arrival. scan_en
# must also hold when it changes right at a clock pin's edge, which its tree
# pays for with delay at the root.
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en] -add_delay
set_input_delay -clock clk_dl -min 0.0 [get_ports scan_en] -add_delay
set_output_delay {*}$dl_outside -max $shift_budget [get_ports "scan_out\[$dl_chain\]"]
set_output_delay {*}$dl_outside -min 0.0 [get_ports "scan_out\[$dl_chain\]"]

# downlink inputs
# The tester holds them still while shifting, but they get the shift budget
# rather than a constant. A constant would hold the command FIFO's clock gate
# enables low, and the timer then takes those gated clocks as stopped even
# with the test enable high, so the shift paths into those registers would go
# untimed.
set_input_delay {*}$dl_outside -max $shift_budget [get_ports {dl_data[*]}]
set_input_delay {*}$dl_outside -min 0.0 [get_ports {dl_data[*]}]

# functional ports
# The output registers shift with their chains and nothing samples them, so the
# outputs only get a bound of one shift period.
set_max_delay $shift_period -to [get_ports {trg_data[*] trg_first ro_data[*] ro_valid ro_first}]

# resets
# In test mode each reset pin reaches every flop of its domain and is held by the
# tester while shifting, so it is bounded to half the shift period with the clock
# tree left out.
set_max_delay -ignore_clock_latency [expr {$shift_period / 2}] -from [get_ports {rst_core_n rst_dl_n}]
# An asynchronous reset pin has no hold check against either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_dl_n}]

# clk_dl and clk_core crossings
# The tester gives the two clocks no fixed phase, so the paths between them keep
# the functional bound of one core period with the clock tree left out.
set_max_delay -ignore_clock_latency 8.3167 -from [get_clocks clk_dl] -to [get_clocks clk_core]
# The same bound from clk_core back to clk_dl.
set_max_delay -ignore_clock_latency 8.3167 -from [get_clocks clk_core] -to [get_clocks clk_dl]
# scan_en has one tester cycle to settle at every enable, counted from either
# clock's edge. The bound stands for its setup into both domains and for its
# crossing between them. Hold stays against each register's own clock.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_dl] -to [get_clocks clk_core]
# Likewise from clk_core to clk_dl.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dl]
