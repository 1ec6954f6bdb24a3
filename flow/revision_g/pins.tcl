# Pin placement, revision G

# Find the bands between the macro rows
# Band A lies between the north row (macros at the core top) and the middle
# row. The east pins keep revision F's span beside band B, from the halo of
# a south row SOUTH_ROW_RELEASED_HEIGHT tall to the middle row's halo,
# because PAT is taller than that row but leaves the east edge free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set north_low [$core yMax]
set middle_low [$core yMax]
set middle_high [$core yMin]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] == [$core yMax] } {
    set north_low [expr {min($north_low, [$box yMin])}]
  } elseif { [$box yMin] != [$core yMin] } {
    set middle_low [expr {min($middle_low, [$box yMin])}]
    set middle_high [expr {max($middle_high, [$box yMax])}]
  }
}
set south_high [expr {[$core yMin] + round($::env(SOUTH_ROW_RELEASED_HEIGHT) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band_a [list [expr {$middle_high + $halo}] [expr {$north_low - $halo}]]
set band_b [list [expr {$south_high + $halo}] [expr {$middle_low - $halo}]]

# Expand buses in bit order
proc port_list { names } {
  set ports {}
  foreach name $names {
    if { [regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base high low] } {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

# Spread pins evenly along one edge of a band, north to south
# Positions fall on the horizontal track grid of the pin layer.
proc place_edge { ports edge band layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  lassign $band low high
  set step [expr {($high - $low) / ([llength $ports] + 1)}]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set index 0
  foreach port $ports {
    if { [$block findBTerm $port] eq "NULL" } {
      utl::error FLW 401 "Port $port is missing from the netlist."
    }
    incr index
    set y [expr {$high - $index * $step}]
    set y [expr {($y / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -pin_size {1.0 0.2} \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
  }
  puts "Pins: [llength $ports] on the $edge edge from [expr {double($high) / $dbu}] to [expr {double($low) / $dbu}] um"
}

# Put the inputs and the ready beside band A
# The clock and reset pins come last, nearest the middle-row gap that
# carries their trees into band B.
set west [port_list {scan_in[7:0] scan_en test_mode s_axis_tdata[95:0] s_axis_tvalid s_axis_tlast s_axis_tready rst_n clk}]
place_edge $west west $band_a $::env(IO_PLACER_H)

# Put the records and scan outputs beside band B
set east [port_list {m_rec_valid m_rec_data[63:0] scan_out[7:0]}]
place_edge $east east $band_b $::env(IO_PLACER_H)

# Check that no port is left over
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr count
  if { [$bterm getName] ni [concat $west $east] } {
    utl::error FLW 402 "Port [$bterm getName] has no planned edge."
  }
}
puts "Pins: $count signal ports placed"
