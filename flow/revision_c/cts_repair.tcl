# Timing repair after the clock tree, revision C

# Keep revision B's gate area behind every input pin
source [file join [file dirname [info script]] port_gates.tcl]

source [file join [file dirname [info script]] .. revision_b cts_repair.tcl]

# Bring the port registers' clock to revision B's
source [file join [file dirname [info script]] cts_latency.tcl]

# Check the clock pin's gate area
source [file join [file dirname [info script]] clock_root.tcl]
