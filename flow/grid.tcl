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
# Metal1 rails reach TopMetal1 through via stacks at every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 4.0 -pitch 75.6 -offset 13.6

# Lay the Metal5 straps in the gaps between rails
# The generator drops a rail's via stack wherever a grid shape on Metal2 to
# Metal5, of either net, overlaps it, so a strap over a rail cuts that rail
# off. Each strap sits in the middle of a gap between two rails, VSS above a
# VDD rail and VDD one row higher, counted from the lowest row. The row of a
# strap pair repeats every GRID_M5_ROWS rows, which keeps the straps on
# GRID_M5_SHARE of the core's Metal5 tracks or less.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if { $row_bottom eq "" || $y < [lindex $row_bottom 0] } {
    set row_bottom [list $y [$row getOrient] [[$row getSite] getHeight]]
  }
}
lassign $row_bottom row_y row_orient row_height
if { $row_orient ne "R0" } {
  utl::error FLW 303 "The lowest row is $row_orient; the Metal5 offsets expect R0, with VSS at its foot."
}
set row_height [expr {double($row_height) / $dbu}]
set row_offset [expr {double($row_y - [[$block getCoreArea] yMin]) / $dbu}]
set m5_width $::env(GRID_M5_WIDTH)
set m5_pitch [expr {$::env(GRID_M5_ROWS) * $row_height}]
set m5_share [expr {2.0 * ($m5_width + 2 * 0.24) / $m5_pitch}]
if { $m5_share > $::env(GRID_M5_SHARE) } {
  utl::error FLW 304 [format "Metal5 straps take %.3f of the tracks, more than %s." $m5_share $::env(GRID_M5_SHARE)]
}
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {$row_height - $m5_width}] \
  -pitch $m5_pitch -offset [expr {$row_offset + 1.5 * $row_height}]
puts [format "Metal5 straps: %.2f um wide, every %.2f um, %.1f%% of the tracks" $m5_width $m5_pitch [expr {100 * $m5_share}]]

# Keep the rail stacks narrow
# A stack as wide as its TopMetal1 strap covers seven upright tracks of
# Metal2 and Metal4 at every rail, and global routing overflowed along the
# straps. Three cuts allow 1.2 mA a stack, and the block draws about 14 mA
# through some 3,600 stacks of each net.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(GRID_STACK_COLUMNS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build a grid over each SRAM
# Its supplies are upright Metal4 pins, and VDD! reaches only about 39 um
# in from the pin edge, so the first pair of Metal5 stripes sits in that
# band and the rest cross VDDARRAY! and VSS!. Distances count from the pin
# edge, which is the bottom in R0 and the top in MX.
set stripe_width 3.0
set stripe_pitch 60.0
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
