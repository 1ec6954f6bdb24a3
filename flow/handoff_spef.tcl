# Parasitics at nominal capacitance

# Read the routed design
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Stop on a design without routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed == 0 } {
  puts "handoff: FAIL $::env(HANDOFF_DEF) holds no routed wire"
  exit 1
}
puts "handoff: $routed routed nets"

# Extract with the rules at their nominal capacitance
# Each corner's file is this one with the capacitance unit of that corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
