name,figure,value
bragg,bench_range_cell_cycles,637426
bragg,cell_area_um2,723503
bragg,core_area_um2,3.42405e+06
bragg,die_area_um2,3.51284e+06
bragg,excepted_endpoints,0
bragg,exceptions,4
bragg,hold_slack_ns,0.071224
bragg,period_ns,9.76562
bragg,power_mw,17.2253
bragg,setup_slack_ns,0.568648
bragg,synth_cells,42436
bragg,timed_endpoints,31670
bragg,wire_length_um,3.31887e+06
