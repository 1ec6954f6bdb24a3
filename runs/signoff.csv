name,figure,value
bragg,bench_range_cell_cycles,637426
bragg,bench_trailer_latency_cycles,560000
bragg,cell_area_um2,727128
bragg,core_area_um2,3.42405e+06
bragg,die_area_um2,3.51284e+06
bragg,excepted_endpoints,0
bragg,exceptions,4
bragg,hold_slack_ns,0.064305
bragg,period_ns,9.76562
bragg,power_mw,16.8518
bragg,setup_slack_ns,0.391624
bragg,synth_cells,42436
bragg,timed_endpoints,31670
bragg,wire_length_um,3.514e+06
bragg_b,bench_range_cell_cycles,637426
bragg_b,bench_trailer_latency_cycles,560000
bragg_b,cell_area_um2,802275
bragg_b,core_area_um2,3.42405e+06
bragg_b,die_area_um2,3.51284e+06
bragg_b,excepted_endpoints,0
bragg_b,exceptions,4
bragg_b,hold_slack_ns,0.068091
bragg_b,period_ns,9.76562
bragg_b,power_mw,18.335
bragg_b,setup_slack_ns,0.183778
bragg_b,synth_cells,46546
bragg_b,timed_endpoints,32474
bragg_b,wire_length_um,4.3615e+06
bragg_c,bench_range_cell_cycles,637426
bragg_c,bench_trailer_latency_cycles,560000
bragg_c,cell_area_um2,792724
bragg_c,core_area_um2,3.42405e+06
bragg_c,die_area_um2,3.51284e+06
bragg_c,excepted_endpoints,0
bragg_c,exceptions,4
bragg_c,hold_slack_ns,0.048023
bragg_c,period_ns,9.76562
bragg_c,power_mw,14.2825
bragg_c,setup_slack_ns,0.051754
bragg_c,synth_cells,46187
bragg_c,timed_endpoints,32522
bragg_c,wire_length_um,4.21945e+06
bragg_d,bench_range_cell_cycles,637426
bragg_d,bench_trailer_latency_cycles,560000
bragg_d,cell_area_um2,804539
bragg_d,core_area_um2,3.42405e+06
bragg_d,die_area_um2,3.51284e+06
bragg_d,excepted_endpoints,0
bragg_d,exceptions,4
bragg_d,hold_slack_ns,0.039423
bragg_d,period_ns,8.87784
bragg_d,power_mw,15.353
bragg_d,setup_slack_ns,0.074774
bragg_d,synth_cells,46975
bragg_d,timed_endpoints,32660
bragg_d,wire_length_um,4.15964e+06
bragg_e,bench_range_cell_cycles,637426
bragg_e,bench_trailer_latency_cycles,560000
bragg_e,cell_area_um2,803625
bragg_e,core_area_um2,2.90069e+06
bragg_e,die_area_um2,2.98412e+06
bragg_e,excepted_endpoints,0
bragg_e,exceptions,4
bragg_e,hold_slack_ns,0.034577
bragg_e,period_ns,8.87784
bragg_e,power_mw,15.5563
bragg_e,setup_slack_ns,0.058509
bragg_e,synth_cells,46975
bragg_e,timed_endpoints,32660
bragg_e,wire_length_um,4.81413e+06
bragg_eco,bench_range_cell_cycles,637426
bragg_eco,bench_trailer_latency_cycles,560000
bragg_eco,cell_area_um2,730165
bragg_eco,core_area_um2,3.42405e+06
bragg_eco,die_area_um2,3.51284e+06
bragg_eco,eco_changed_pct,1.6642
bragg_eco,excepted_endpoints,0
bragg_eco,exceptions,4
bragg_eco,hold_slack_ns,0.026157
bragg_eco,period_ns,9.76562
bragg_eco,power_mw,17.3793
bragg_eco,setup_slack_ns,0.044092
bragg_eco,synth_cells,42436
bragg_eco,timed_endpoints,31670
bragg_eco,wire_length_um,3.51903e+06
bragg_f,bench_range_cell_cycles,637426
bragg_f,bench_trailer_latency_cycles,560000
bragg_f,cell_area_um2,831046
bragg_f,core_area_um2,2.90069e+06
bragg_f,die_area_um2,2.98412e+06
bragg_f,excepted_endpoints,0
bragg_f,exceptions,4
bragg_f,hold_slack_ns,0.063259
bragg_f,period_ns,8.87784
bragg_f,power_mw,15.568
bragg_f,setup_slack_ns,0.060073
bragg_f,synth_cells,46975
bragg_f,timed_endpoints,32660
bragg_f,wire_length_um,4.69966e+06
bragg_f_eco,bench_range_cell_cycles,637426
bragg_f_eco,bench_trailer_latency_cycles,560000
bragg_f_eco,cell_area_um2,831046
bragg_f_eco,core_area_um2,2.90069e+06
bragg_f_eco,die_area_um2,2.98412e+06
bragg_f_eco,excepted_endpoints,0
bragg_f_eco,exceptions,4
bragg_f_eco,hold_slack_ns,0.063411
bragg_f_eco,period_ns,8.87784
bragg_f_eco,power_mw,15.5692
bragg_f_eco,setup_slack_ns,0.063315
bragg_f_eco,synth_cells,47147
bragg_f_eco,timed_endpoints,32660
bragg_f_eco,wire_length_um,4.71126e+06
bragg_g,bench_range_cell_cycles,637426
bragg_g,bench_trailer_latency_cycles,560000
bragg_g,cell_area_um2,831402
bragg_g,core_area_um2,2.90069e+06
bragg_g,die_area_um2,2.98412e+06
bragg_g,excepted_endpoints,0
bragg_g,exceptions,4
bragg_g,hold_slack_ns,0.038379
bragg_g,period_ns,8.87784
bragg_g,power_mw,15.1719
bragg_g,setup_slack_ns,0.097063
bragg_g,synth_cells,47081
bragg_g,timed_endpoints,32856
bragg_g,wire_length_um,4.5552e+06
