# Timing after placement, revision C

source [file join [file dirname [info script]] .. revision_b placed_report.tcl]

# Report the FFT's memory nets on the placement's wire estimate
set ::env(FFT_NETS_REPORT) $::env(REPORTS_DIR)/3_fft_nets.csv
source [file join [file dirname [info script]] fft_nets.tcl]
