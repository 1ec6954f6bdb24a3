# Constraints read back into the netlist

# Stop on a cell Liberty of another revision
source [file join [file dirname [info script]] handoff_revision.tcl]

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Read the view alone, between two marks that the check looks for
puts "handoff: reading [file tail $::env(HANDOFF_SDC)]"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read [file tail $::env(HANDOFF_SDC)] with [llength [all_clocks]] clocks"
