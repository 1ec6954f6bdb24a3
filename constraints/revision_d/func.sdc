# Functional mode, revision D

# Hold scan shift off, so that functional paths are timed through the scan muxes and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so that the registers are reset from the synchronizer and rst_n reaches only its first stages, the ready gate and the east port registers.
set_case_analysis 0 [get_ports test_mode]

# Read the functional clock and ports
source [file join [file dirname [info script]] bragg.sdc]
