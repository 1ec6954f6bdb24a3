# Clock and ports of the reset arc cases

# Main clock
create_clock -name clk -period 8.87784 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]

# Reset and the east port
set_input_delay -clock clk 4.0 [get_ports rst_n]
set_output_delay -clock clk 4.9 [get_ports q]
