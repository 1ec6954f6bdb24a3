# Constraints as signed off

# Stop on a cell Liberty of another revision
source [file join [file dirname [info script]] handoff_revision.tcl]

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Load one corner with its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree built
# The port budgets then count from the register nearest the mean clock
# arrival of this corner, which write_sdc names as their reference pin.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)

write_sdc -digits 6 $::env(HANDOFF_SDC)
