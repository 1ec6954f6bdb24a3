# Layout constraints with a port that the netlist lacks

create_clock -name clk -period 9.765625 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max 3.9 $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max 3.9 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_input_delay -clock clk -max 3.9 [get_ports s_axis_tuser]
