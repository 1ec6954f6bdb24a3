# Clock tree set-up, revision C

source [file join [file dirname [info script]] .. cts_sram_clocks.tcl]

# Build the tree from an inverter root
set_cts_config -root_buf $::env(CTS_ROOT_CELL)
puts "clock root: tree built from a $::env(CTS_ROOT_CELL) root"
