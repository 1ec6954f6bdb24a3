# Gate area behind the input pins, revision C

# Read revision B's gate area of every input pin
set floors [dict create]
set handle [open $::env(PORT_GATES_B)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^([^#,][^,]*),([0-9.]+)$} $line -> pin area] } {
    dict set floors $pin $area
  }
}
close $handle

# Gate area of a cell input
proc input_gate_area { iterm } {
  set area 0.0
  set mterm [$iterm getMTerm]
  if { [$mterm hasDefaultAntennaModel] } {
    foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
      set area [expr {$area + [lindex $entry 0]}]
    }
  }
  return $area
}

# Enlarge the cells on each input's net until their gate area reaches revision B's
# The chip's antenna check counts the gate area behind each pin, which must
# not shrink against revision B. Repair builds the high-fanout input trees
# anew, and on scan_en it left one sg13g2_inv_8 (1.9344 um2) where revision
# B had an inverter and a buffer (3.3852 um2). The smallest buffer or
# inverter on the net takes the next drive of its kind, one step at a time.
set block [ord::get_db_block]
set db [ord::get_db]
set sizes {1 2 4 8 16}
set enlarged 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $floors $pin] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set before ""
  while { 1 } {
    set area 0.0
    set smallest ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set gate [input_gate_area $iterm]
      set area [expr {$area + $gate}]
      set master [[$iterm getInst] getMaster]
      if { [regexp {^sg13g2_(buf|inv)_([0-9]+)$} [$master getName] -> kind drive] && $drive < 16 \
        && ($smallest eq "" || $gate < [lindex $smallest 1]) } {
        set smallest [list [$iterm getInst] $gate $kind $drive]
      }
    }
    if { $before eq "" } {
      set before $area
    }
    if { $area >= [dict get $floors $pin] - 1e-6 } {
      if { $area > $before } {
        puts [format "ports: %s from %.4f to %.4f um2 of gate area, revision B's %.4f um2" $pin $before $area \
          [dict get $floors $pin]]
      }
      break
    }
    if { $smallest eq "" } {
      puts [format "ports: %s keeps %.4f um2 of gate area, revision B's %.4f um2, and no cell on its net can grow" \
        $pin $area [dict get $floors $pin]]
      break
    }
    lassign $smallest inst gate kind drive
    set next [lindex $sizes [expr {[lsearch $sizes $drive] + 1}]]
    $inst swapMaster [$db findMaster sg13g2_${kind}_$next]
    incr enlarged
  }
}
puts "ports: $enlarged drive steps on input nets to reach revision B's gate area"
