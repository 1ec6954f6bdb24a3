# Repair options of revision E's closure

source [file join [file dirname [info script]] eco_repair_d.tcl]

# Buffer every net whose driver nears its load limit on the extracted wires
# In revision E's smaller die, nets across band A came out up to 4% over
# the 300 fF limit once extracted, where the placement's estimate had them
# below it, and repair_design on the routed database left one of them
# over. A driver sized up often has no room beside it, and the stage must
# not move it, so each driver loaded beyond 90% of its limit gets a
# buffer that takes over its whole net, which legalization places.
with_output_to_variable report { report_check_types -max_capacitance -max_count 500 }
set buffered 0
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> name pin limit load] } {
    continue
  }
  if { $load <= 0.9 * $limit } {
    continue
  }
  set net [get_nets -of_objects [get_pins $name/$pin]]
  if { [llength $net] != 1 } {
    continue
  }
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name load_buffer
  incr buffered
}
puts "eco: $buffered nets near their load limit buffered on the extracted wires"
