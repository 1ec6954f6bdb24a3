# Clock and inputs only, leaving every output without a delay

create_clock -name clk -period 9.765625 [get_ports clk]
set_input_delay -clock clk -max 3.9 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -min 0.0 [delete_from_list [all_inputs] [get_ports clk]]
