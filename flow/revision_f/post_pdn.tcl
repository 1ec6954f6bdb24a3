# After the grid, revision F

source [file join [file dirname [info script]] .. grid_check.tcl]
source [file join [file dirname [info script]] stacks.tcl]
source [file join [file dirname [info script]] spares.tcl]
