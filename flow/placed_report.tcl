# Timing after placement

# Report the worst paths over both corners
sta::redirect_file_begin $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Check the ties after the repairs
source [file join [file dirname [info script]] checks.tcl]
check_tie_loads
