# Corner parasitics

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

# Extract with the nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# Scale the capacitance to the corner
# Ground and coupling capacitance both take the factor, and resistance
# stays nominal, as in sign-off's slow and fast corners.
set scale $::env(HANDOFF_CAP_SCALE)
if { $scale != 1.0 } {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
puts "handoff: capacitance scaled by $scale"

write_spef $::env(HANDOFF_SPEF)
