# Scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the scan path into every flip-flop and open every clock gate, as the tester does while it shifts.
set_case_analysis 1 [get_ports scan_en]

# Hand the resets to rst_n past the synchronizer, so that the tester holds them.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Tester ports, a quarter of the shift period
set outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
