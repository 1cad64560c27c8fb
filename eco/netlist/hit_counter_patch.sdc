# Hit counter patch, synthesized alone
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
set_input_delay 2.0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk_core]]
set_output_delay 2.0 -clock clk_core [all_outputs]
