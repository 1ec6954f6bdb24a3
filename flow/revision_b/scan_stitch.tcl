# Scan stitching, revision B

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Give the cells that stitching added a band for global placement
source [file join [file dirname [info script]] bands.tcl]
set count [assign_bands]
puts [format "bands: %d cells in band B's group after stitching, %d outside" [dict get $count B] [dict get $count A]]
