# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The supply pins are the TopMetal1 straps, since TopMetal2 is the chip's.
# Metal1 rails reach TopMetal1 through via stacks. Metal5 carries supply
# only over the SRAMs, because a core strap there would block those stacks
# and take the layer that signals use to cross the macro rows.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build a grid over each SRAM
# Its supplies are upright Metal4 pins, and VDD! reaches only about 39 um
# in from the pin edge, so the first pair of Metal5 stripes sits in that
# band and the rest cross VDDARRAY! and VSS!. Distances count from the pin
# edge, which is the bottom in R0 and the top in MX.
set stripe_width 3.0
set stripe_pitch 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set height [expr {double([$master getHeight]) / $dbu}]
  set orient [$inst getOrient]
  if { $orient ni {R0 MX} } {
    utl::error FLW 301 "$name is placed $orient; its grid expects R0 or MX."
  }
  set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $name]\$"
  define_pdn_grid -macro -name grid_$name -instances $pattern -grid_over_boundary \
    -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_HALO)]
  for {set distance 10.0} {$distance + 2 * $stripe_width + 6.0 < $height} {set distance [expr {$distance + $stripe_pitch}]} {
    foreach net {VDD VSS} offset [list $distance [expr {$distance + $stripe_width + 6.0}]] {
      if { $orient eq "MX" } {
        set offset [expr {$height - $offset - $stripe_width}]
      }
      add_pdn_stripe -grid grid_$name -layer Metal5 -width $stripe_width -offset $offset \
        -pitch [expr {2 * $height}] -nets $net -number_of_straps 1
    }
  }
  add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}
