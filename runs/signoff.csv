name,figure,value
bragg,bench_range_cell_cycles,637426
bragg,bench_trailer_latency_cycles,560000
bragg,cell_area_um2,772826
bragg,core_area_um2,3.42405e+06
bragg,die_area_um2,3.51284e+06
bragg,excepted_endpoints,0
bragg,exceptions,4
bragg,hold_slack_ns,0.099499
bragg,period_ns,9.76562
bragg,power_mw,17.368
bragg,setup_slack_ns,0.101013
bragg,synth_cells,46320
bragg,timed_endpoints,31086
bragg,wire_length_um,3.57002e+06
bragg_b,bench_range_cell_cycles,637426
bragg_b,bench_trailer_latency_cycles,560000
bragg_b,cell_area_um2,794816
bragg_b,core_area_um2,3.42405e+06
bragg_b,die_area_um2,3.51284e+06
bragg_b,excepted_endpoints,0
bragg_b,exceptions,4
bragg_b,hold_slack_ns,0.062046
bragg_b,period_ns,9.76562
bragg_b,power_mw,18.5545
bragg_b,setup_slack_ns,0.10265
bragg_b,synth_cells,46338
bragg_b,timed_endpoints,31086
bragg_b,wire_length_um,4.4637e+06
bragg_c,bench_range_cell_cycles,637426
bragg_c,bench_trailer_latency_cycles,560000
bragg_c,cell_area_um2,809714
bragg_c,core_area_um2,3.42405e+06
bragg_c,die_area_um2,3.51284e+06
bragg_c,excepted_endpoints,0
bragg_c,exceptions,4
bragg_c,hold_slack_ns,0.025581
bragg_c,period_ns,9.76562
bragg_c,power_mw,14.3306
bragg_c,setup_slack_ns,0.064538
bragg_c,synth_cells,46371
bragg_c,timed_endpoints,31134
bragg_c,wire_length_um,4.29493e+06
bragg_d,bench_range_cell_cycles,637426
bragg_d,bench_trailer_latency_cycles,560000
bragg_d,cell_area_um2,810667
bragg_d,core_area_um2,3.42405e+06
bragg_d,die_area_um2,3.51284e+06
bragg_d,excepted_endpoints,0
bragg_d,exceptions,4
bragg_d,hold_slack_ns,0.024536
bragg_d,period_ns,8.87784
bragg_d,power_mw,15.8726
bragg_d,setup_slack_ns,0.052594
bragg_d,synth_cells,47070
bragg_d,timed_endpoints,31272
bragg_d,wire_length_um,4.41824e+06
bragg_e,bench_range_cell_cycles,637426
bragg_e,bench_trailer_latency_cycles,560000
bragg_e,cell_area_um2,806308
bragg_e,core_area_um2,2.90069e+06
bragg_e,die_area_um2,2.98412e+06
bragg_e,excepted_endpoints,0
bragg_e,exceptions,4
bragg_e,hold_slack_ns,0.022339
bragg_e,period_ns,8.87784
bragg_e,power_mw,15.5486
bragg_e,setup_slack_ns,0.05428
bragg_e,synth_cells,47070
bragg_e,timed_endpoints,31272
bragg_e,wire_length_um,4.91871e+06
bragg_eco,bench_range_cell_cycles,637426
bragg_eco,bench_trailer_latency_cycles,560000
bragg_eco,cell_area_um2,781600
bragg_eco,core_area_um2,3.42405e+06
bragg_eco,die_area_um2,3.51284e+06
bragg_eco,eco_changed_pct,3.18881
bragg_eco,excepted_endpoints,0
bragg_eco,exceptions,4
bragg_eco,hold_slack_ns,0.020465
bragg_eco,period_ns,9.76562
bragg_eco,power_mw,17.9856
bragg_eco,setup_slack_ns,0.033825
bragg_eco,synth_cells,46320
bragg_eco,timed_endpoints,31086
bragg_eco,wire_length_um,3.58401e+06
bragg_f,bench_range_cell_cycles,637426
bragg_f,bench_trailer_latency_cycles,560000
bragg_f,cell_area_um2,831122
bragg_f,core_area_um2,2.90069e+06
bragg_f,die_area_um2,2.98412e+06
bragg_f,excepted_endpoints,0
bragg_f,exceptions,4
bragg_f,hold_slack_ns,0.040558
bragg_f,period_ns,8.87784
bragg_f,power_mw,15.5293
bragg_f,setup_slack_ns,0.093075
bragg_f,synth_cells,47070
bragg_f,timed_endpoints,31272
bragg_f,wire_length_um,4.71831e+06
bragg_f_eco,bench_range_cell_cycles,637426
bragg_f_eco,bench_trailer_latency_cycles,560000
bragg_f_eco,cell_area_um2,831122
bragg_f_eco,core_area_um2,2.90069e+06
bragg_f_eco,die_area_um2,2.98412e+06
bragg_f_eco,excepted_endpoints,0
bragg_f_eco,exceptions,4
bragg_f_eco,hold_slack_ns,0.010844
bragg_f_eco,period_ns,8.87784
bragg_f_eco,power_mw,15.5317
bragg_f_eco,setup_slack_ns,0.077481
bragg_f_eco,synth_cells,46961
bragg_f_eco,timed_endpoints,31272
bragg_f_eco,wire_length_um,4.73095e+06
bragg_g,bench_range_cell_cycles,637426
bragg_g,bench_trailer_latency_cycles,560000
bragg_g,cell_area_um2,830594
bragg_g,core_area_um2,2.90069e+06
bragg_g,die_area_um2,2.98412e+06
bragg_g,excepted_endpoints,0
bragg_g,exceptions,4
bragg_g,hold_slack_ns,0.046698
bragg_g,period_ns,8.87784
bragg_g,power_mw,15.5036
bragg_g,setup_slack_ns,0.093222
bragg_g,synth_cells,47142
bragg_g,timed_endpoints,31616
bragg_g,wire_length_um,4.58368e+06
