# Timing repair after the clock tree, revision D

# Put an inverter pair behind an input whose gate area no buffer reaches
# Revision C's scan_en drives 3.8688 um2 of gate, an sg13g2_inv_16 that
# repair had placed there, and no buffer of the library has so large an
# input gate. Where revision C's area exceeds the largest buffer's, the
# input buffer gives way to the smallest inverter that reaches it, followed
# by an inverter that drives the old loads.
set block [ord::get_db_block]
set db [ord::get_db]
set largest_buffer 0.0
set inverters {}
foreach drive {1 2 4 8 16} {
  foreach {kind pin} {buf A inv A} {
    set master [$db findMaster sg13g2_${kind}_$drive]
    set area 0.0
    set mterm [$master findMTerm $pin]
    if { [$mterm hasDefaultAntennaModel] } {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set area [expr {$area + [lindex $entry 0]}]
      }
    }
    if { $kind eq "buf" } {
      set largest_buffer [expr {max($largest_buffer, $area)}]
    } else {
      lappend inverters $master $area
    }
  }
}
set handle [open $::env(PORT_GATES_B)]
foreach line [split [read $handle] "\n"] {
  if { ![regexp {^([^#,][^,]*),([0-9.]+)$} $line -> pin floor] || $floor <= $largest_buffer + 1e-6 || $pin eq "clk" } {
    continue
  }
  set bterm [$block findBTerm $pin]
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    utl::error FLW 511 "$pin drives [llength $loads] cells, not one input buffer."
  }
  set first ""
  foreach {master area} $inverters {
    if { $area >= $floor - 1e-6 } {
      set first $master
      break
    }
  }
  if { $first eq "" } {
    utl::error FLW 512 "No inverter has $floor um2 of gate area for $pin."
  }
  set name [string map {[ _ ] _} $pin]
  set inner [odb::dbNet_create $block ${name}_inverted]
  set outer [[$buffer findITerm X] getNet]
  set place [$buffer getLocation]
  odb::dbInst_destroy $buffer
  set head [odb::dbInst_create $block $first ${name}_input_inverter]
  set tail [odb::dbInst_create $block [$db findMaster sg13g2_inv_8] ${name}_output_inverter]
  [$head findITerm A] connect $net
  [$head findITerm Y] connect $inner
  [$tail findITerm A] connect $inner
  [$tail findITerm Y] connect $outer
  foreach inst [list $head $tail] {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  puts "ports: $pin drives [$first getName] and an sg13g2_inv_8 for revision C's $floor um2 of gate area"
}
global_connect
detailed_placement

# Keep revision C's gate area behind every input pin
source [file join [file dirname [info script]] .. revision_c port_gates.tcl]

source [file join [file dirname [info script]] .. revision_b cts_repair.tcl]

# Check the clock pin's gate area
# Revision D adds no delay behind the root for the port registers, because
# the ready output's budget loses the clock's on-chip variation over the
# whole insertion delay.
source [file join [file dirname [info script]] .. revision_c clock_root.tcl]
