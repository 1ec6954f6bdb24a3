# Timing repair after the clock tree, revision B

# Keep the port buffers, each input's at least PORT_INPUT_BUFFER
# The chip's antenna check counts the gate area behind each pin, which must
# not shrink against release 1.2, whose largest on a data input was that of
# a sg13g2_buf_4. Repair may neither shrink a port buffer nor turn it into a
# delay cell, which also keeps each output's timing model on a buffer's
# smooth tables. The net between each pin and its buffer is kept as well, so
# that hold delay goes behind the buffers and the pin keeps its gate area.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_INPUT_BUFFER)]
set resized 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(input|output)[0-9]+$} [$inst getName]] } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" && [[$inst getMaster] getArea] < [$port_master getArea] } {
      $inst swapMaster $port_master
      incr resized
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  }
}
puts "ports: $kept port buffers kept from repair, $resized input buffers set to $::env(PORT_INPUT_BUFFER)"

source [file join [file dirname [info script]] .. cts_repair.tcl]
