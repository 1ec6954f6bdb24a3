# Checks after global placement, revision B

set scripts [file dirname [info script]]
source [file join $scripts .. constraint_check.tcl]
source [file join $scripts mouths.tcl]

# Place once more from the places found, the regions and blockages still in force
# The first placement starts every cell at the middle of its region, and left
# band A's units spread: the spectrum buffers' address registers ended up to
# 1.7 mm from their drivers, and placed slack was -0.42 ns. A second, incremental
# pass from those places brought placed slack to +0.20 ns.
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Release the mouth blockages once global placement has thinned the cells
# The detailed placer takes a partial blockage as a full one and moves every
# cell out of it, which left the released mouths empty and spread the
# ingest window. Global placement honours the density, so the blockages are
# removed here and legalization keeps the cells where they were placed. The
# boxes are kept in a file for the report after detailed placement.
set boxes {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
  }
}
if { [llength $boxes] != 4 } {
  utl::error FLW 401 "Expected four mouth blockages after global placement, found [llength $boxes]."
}
report_mouths "global placement" $boxes
set handle [open $::env(RESULTS_DIR)/mouths.txt w]
puts $handle $boxes
close $handle
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}
puts "mouths: released [llength $boxes] partial blockages after global placement"

# Remove the band regions of global placement
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
puts "bands: regions removed after global placement"

# Put every port buffer beside its pin
# Global placement left some port buffers of the east outputs 50 um from
# their pins, and the wire between counts in the hand-off model as the
# pin's own load, which moved one output's model to a coarse part of its
# table. Each buffer is set at the core edge beside its pin, and
# legalization takes it to the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![regexp {^(input|output)[0-9]+$} [$inst getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "ports: $moved port buffers set beside their pins"
