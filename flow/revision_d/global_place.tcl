# Checks after global placement, revision D

source [file join [file dirname [info script]] .. revision_b global_place.tcl]

# Buffer every signal port again where placement took its buffer out
# Timing-driven global placement removed the port buffer of scan_in[6] in
# one run, and sign-off wants a buffer at every port that switches. A port
# whose net holds anything but one port buffer gets a buffer beside its pin.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rebuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [regexp {^(input|output)[0-9]+$} [[[lindex $iterms 0] getInst] getName]] } {
    continue
  }
  if { [llength $iterms] == 0 } {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend rebuffered [$bterm getName]
}
global_connect
puts "ports: [llength $rebuffered] ports buffered again after global placement [join $rebuffered {, }]"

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
