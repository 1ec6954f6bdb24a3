# Constraint check after placement

source [file join [file dirname [info script]] checks.tcl]
check_endpoints_constrained
