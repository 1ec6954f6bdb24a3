# Timing repair after the clock tree, revision B

# Keep the ports' first cells and their gate area
# The chip's antenna check counts the gate area behind each input pin, which
# must not shrink against release 1.2 (PORT_GATES lists it). Each buffer on
# an input's net takes the smallest drive whose gate is at least as large.
# Repair may then neither resize the cells on a port's net nor insert cells
# on it, so hold delay goes behind the port buffers, and each output keeps a
# buffer's smooth model tables.
set block [ord::get_db_block]
set db [ord::get_db]
set targets [dict create]
set handle [open $::env(PORT_GATES)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^([^#,][^,]*),([0-9.]+)$} $line -> pin area] } {
    dict set targets $pin $area
  }
}
close $handle

# Gate area of each buffer drive, from the cells' abstract
set drives {}
set handle [open $::env(PORT_CELL_LEF)]
set lef [read $handle]
close $handle
foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  if { ![regexp "MACRO $master\\y.*?PIN A\\y.*?ANTENNAGATEAREA (\[0-9.\]+)" $lef -> area] } {
    utl::error FLW 404 "No gate area of $master in $::env(PORT_CELL_LEF)."
  }
  lappend drives $master $area
}

set resized 0
set short {}
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set pin [$bterm getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_antenna* [[$inst getMaster] getName]] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [$bterm getIoType] eq "INPUT" && [dict exists $targets $pin] && [regexp {^sg13g2_buf_[0-9]+$} $master] } {
      set target [dict get $targets $pin]
      set chosen ""
      foreach {candidate area} $drives {
        if { $area >= $target - 1e-6 } {
          set chosen $candidate
          break
        }
      }
      if { $chosen eq "" } {
        lappend short $pin
        set chosen sg13g2_buf_16
      }
      if { [dict get $drives $chosen] > [dict get $drives $master] } {
        $inst swapMaster [$db findMaster $chosen]
        incr resized
      }
    }
    $inst setDoNotTouch 1
    incr kept
  }
  $net setDoNotTouch 1
}
puts "ports: $kept cells on port nets kept from repair, $resized input buffers enlarged to release 1.2's gate area"
if { [llength $short] } {
  puts "ports: no buffer reaches release 1.2's gate area on [join $short {, }]"
}

source [file join [file dirname [info script]] .. cts_repair.tcl]
