# Checks after global placement, revision E

set scripts [file dirname [info script]]
source [file join $scripts .. constraint_check.tcl]
source [file join $scripts .. revision_b mouths.tcl]

# Place once more from the places found, the regions and blockages still in force
# The first placement starts every cell at the middle of its region, and left
# band A's units spread: the spectrum buffers' address registers ended up to
# 1.7 mm from their drivers, and placed slack was -0.42 ns. A second, incremental
# pass from those places brought placed slack to +0.20 ns.
# It keeps no resizing either, so that the port buffers stay.
global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW) \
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

# Check that every signal port kept its buffer
# Placement keeps no resizing, so each input and output still drives or
# is driven by the one buffer that port buffering gave it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || ![regexp {^(input|output)[0-9]+$} [[[lindex $iterms 0] getInst] getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 705 "[llength $missing] ports lost their buffer in placement: [join $missing {, }]"
}
puts "ports: every signal port kept its buffer through global placement"

# Lay out the ready path from rst_n on cells of its own
# The ready output is the AND of the ingest's ready register and rst_n, a
# path from pin to pin with 0.678 ns at 112.64 MHz, less the on-chip
# variation of the clock at the reference register. The AND gate gets an
# input buffer of its own on rst_n's net, the AND gate and both port
# buffers sit between the two pins, and repair leaves the path alone, so
# that hold repair puts no delay on it.
set block [ord::get_db_block]
set db [ord::get_db]
set reset_net [[$block findBTerm rst_n] getNet]

# Find the ready AND gate behind the output buffer of s_axis_tready
set ready_net [[$block findBTerm s_axis_tready] getNet]
set ready_loads [$ready_net getITerms]
if { [llength $ready_loads] != 1 } {
  utl::error FLW 502 "s_axis_tready is driven through [llength $ready_loads] cells, not one output buffer."
}
set ready_buffer [[lindex $ready_loads 0] getInst]
set gate_net [[$ready_buffer findITerm A] getNet]
set ready_gate [[$gate_net getFirstOutput] getInst]
if { [llength [$gate_net getITerms]] != 2 } {
  utl::error FLW 503 "[$ready_gate getName] drives more than the ready output buffer."
}

# Find the AND gate's input that comes from rst_n through buffers
# Repair can also have put a pair of inverters on the way, since rst_n
# reaches the east port registers.
proc reaches_reset { net reset_net } {
  set inversions 0
  while { $net ne $reset_net } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^sg13g2_inv_[0-9]+$} $master] } {
      incr inversions
    } elseif { ![regexp {^sg13g2_buf_[0-9]+$} $master] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2 == 0}]
}
set gate_pins {}
foreach iterm [$ready_gate getITerms] {
  if { [$iterm isInputSignal] && [reaches_reset [$iterm getNet] $reset_net] } {
    lappend gate_pins $iterm
  }
}
if { [llength $gate_pins] != 1 } {
  utl::error FLW 504 "[$ready_gate getName] ([[$ready_gate getMaster] getName]) has [llength $gate_pins] inputs from rst_n, not one."
}

# Give the AND gate an input buffer of its own on the pin's net
# The buffer that rst_n had keeps the synchronizer and the test-mode reset
# select.
set reset_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] rst_n_ready_buffer]
set buffered_net [odb::dbNet_create $block rst_n_ready]
[$reset_buffer findITerm A] connect $reset_net
[$reset_buffer findITerm X] connect $buffered_net
set old_net [[lindex $gate_pins 0] getNet]
[lindex $gate_pins 0] disconnect
[lindex $gate_pins 0] connect $buffered_net

# Remove the buffers and inverters that now drive nothing
while { $old_net ne $reset_net && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
  set driver [[$old_net getFirstOutput] getInst]
  set input_net [[$driver findITerm A] getNet]
  puts "reset: removed [$driver getName], which drove the ready gate alone"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $input_net
}
global_connect

# Size the AND gate and the output buffer for the pin's load
$ready_gate swapMaster [$db findMaster sg13g2_and2_2]
$ready_buffer swapMaster [$db findMaster sg13g2_buf_4]
foreach object [list $ready_gate $buffered_net $gate_net] {
  $object setDoNotTouch 1
}
puts "reset: rst_n_ready_buffer drives [$ready_gate getName] alone, the other rst_n buffer keeps the synchronizer"

# Place the ready path between its two pins
# Both pins sit on the west edge, next to each other in the pin order.
set core [$block getCoreArea]
set reset_pin [[$block findBTerm rst_n] getBBox]
set ready_pin [[$block findBTerm s_axis_tready] getBBox]
set middle [expr {([$reset_pin yMin] + [$reset_pin yMax] + [$ready_pin yMin] + [$ready_pin yMax]) / 4}]
set x [$core xMin]
foreach inst [list $reset_buffer $ready_gate $ready_buffer] {
  $inst setLocation $x [expr {$middle - [[$inst getMaster] getHeight] / 2}]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
$reset_buffer setPlacementStatus PLACED
puts [format "reset: ready path placed at the west edge between y %.2f and %.2f um" \
  [expr {double([$reset_pin yMin]) / [$block getDbUnitsPerMicron]}] [expr {double([$ready_pin yMax]) / [$block getDbUnitsPerMicron]}]]

# Place the reset synchronizer beside the rst_n pin
# Left to placement, revision D's synchronizer sat 190 um from the pin.
# Beside it, the input buffer's net to the first stage is short, and
# the reset tree starts at the west edge, where the ingest's registers are.
set sync_flops {}
foreach inst [$block getInsts] {
  if { [string match {u_reset_sync[./]*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential] } {
    lappend sync_flops $inst
  }
}
if { [llength $sync_flops] != 2 } {
  utl::error FLW 706 "Found [llength $sync_flops] reset synchronizer flip-flops, not two."
}
set x [expr {[$core xMin] + round(20 * [$block getDbUnitsPerMicron])}]
foreach inst $sync_flops {
  $inst setLocation $x [expr {$middle - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "reset: synchronizer placed beside rst_n at y %.2f um" [expr {double($middle) / [$block getDbUnitsPerMicron]}]]
