# Timing model of one corner

# Stop on a cell Liberty of another revision
source [file join [file dirname [info script]] handoff_revision.tcl]

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Load this corner alone
# With several corners loaded, every model took the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Read the constraints, then the parasitics
# The SDC has no driving cell, because the model would count that cell's
# delay into every arc. A load set after the SPEF would be timed wrongly.
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name bragg_$corner -cell_name bragg $::env(HANDOFF_LIB)
