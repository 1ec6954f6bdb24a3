# Gate area on the clock pin

# Read a database when run on its own
if { [info exists ::env(CLOCK_ROOT_ODB)] } {
  read_db $::env(CLOCK_ROOT_ODB)
}

# Add up the gate area of every cell input on the clock pin's net
set block [ord::get_db_block]
set clock_pin [$block findBTerm clk]
if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
  utl::error FLW 911 "The layout has no connected clk pin."
}
set area 0.0
set cells {}
foreach iterm [[$clock_pin getNet] getITerms] {
  set mterm [$iterm getMTerm]
  if { ![$iterm isInputSignal] || ![$mterm hasDefaultAntennaModel] } {
    continue
  }
  foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
    set area [expr {$area + [lindex $entry 0]}]
  }
  lappend cells "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
}

# Hold it to release 1.2's
set floor $::env(CLOCK_PIN_GATE)
puts [format "clock root: clk drives %s, gate area %.4f um2, at least %.4f um2" [join $cells {, }] $area $floor]
if { $area < $floor - 1e-6 } {
  utl::error FLW 912 [format "The clk pin has %.4f um2 of gate area, less than %.4f um2." $area $floor]
}
