# Repair options of the frozen database's level's closure

source [file join [file dirname [info script]] eco_repair.tcl]

# Buffer every net whose slew nears its limit on the extracted wires
# With revision B's solver, three pins of the level's routed layout came
# out up to 3% over the slow corner's slew limit of 2.507 ns once
# extracted. As in revision G's closure, the driver gets a buffer that
# takes over its whole net, because a driver sized up may have no room
# beside it.
with_output_to_variable report { report_check_types -max_slew -max_count 500 }
set slewed {}
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> name pin limit slew] } {
    continue
  }
  if { $slew <= 0.95 * $limit } {
    continue
  }
  set net [get_nets -of_objects [get_pins $name/$pin]]
  if { [llength $net] != 1 || [dict exists $slewed [get_full_name $net]] } {
    continue
  }
  dict set slewed [get_full_name $net] 1
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name slew_buffer
}
puts "eco: [dict size $slewed] nets near their slew limit buffered on the extracted wires"
