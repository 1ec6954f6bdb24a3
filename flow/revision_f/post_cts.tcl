# After the clock tree, revision F

source [file join [file dirname [info script]] spares_keep.tcl]
source [file join [file dirname [info script]] .. revision_d cts_repair.tcl]
