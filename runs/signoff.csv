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
bragg_eco,bench_range_cell_cycles,637426
bragg_eco,cell_area_um2,726333
bragg_eco,core_area_um2,3.42405e+06
bragg_eco,die_area_um2,3.51284e+06
bragg_eco,eco_changed_pct,1.60425
bragg_eco,excepted_endpoints,0
bragg_eco,exceptions,4
bragg_eco,hold_slack_ns,0.075615
bragg_eco,period_ns,9.76562
bragg_eco,power_mw,17.3385
bragg_eco,setup_slack_ns,0.571944
bragg_eco,synth_cells,42436
bragg_eco,timed_endpoints,31670
bragg_eco,wire_length_um,3.32281e+06
