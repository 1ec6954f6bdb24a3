# Trial route of the placed design

read_db $::env(FLOW_ODB)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion
detailed_route -output_drc $::env(FLOW_REPORT) -droute_end_iter 20
