# Global route of the placed design

read_db $::env(FLOW_ODB)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_report_file $::env(FLOW_REPORT) -allow_congestion -verbose
