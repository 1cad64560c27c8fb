# A clock-path transition limit, which the clock slew check must refuse until it is measured
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
set_max_transition 0.5 -clock_path [get_clocks clk_core]
