# Timing repair after the clock tree, revision D

# Keep revision C's gate area behind every input pin
source [file join [file dirname [info script]] .. revision_c port_gates.tcl]

source [file join [file dirname [info script]] .. revision_b cts_repair.tcl]

# Check the clock pin's gate area
# Revision D adds no delay behind the root for the port registers, because
# the ready output's budget loses the clock's on-chip variation over the
# whole insertion delay.
source [file join [file dirname [info script]] .. revision_c clock_root.tcl]
