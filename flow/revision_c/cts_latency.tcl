# Port register clock, revision C

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] port_registers.tcl]
set clock_pins [port_register_clocks]

# Mean clock arrival at the port registers at one corner
proc mean_port_clock { pins scene } {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 4 -scene $scene [get_pins $pin] }
    if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      utl::error FLW 931 "No clock arrival at $pin."
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Larger miss of the slow and fast means against revision B's
proc port_clock_miss { pins } {
  lassign $::env(CLOCK_PORT_ARRIVAL) slow fast
  return [expr {max(abs([mean_port_clock $pins slow] - $slow), abs([mean_port_clock $pins fast] - $fast))}]
}

# Find the root's output net
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    set root_net [$iterm getNet]
  }
}
set root_place [lmap value [$root getLocation] { expr {double($value) / $dbu} }]

# Delay the tree behind its root until the port registers meet revision B's clock
# The tree's depth follows its cells and the room in the rows, and a tree
# that arrives earlier than revision B's moves every port's setup and hold
# at the chip. Buffers go on the root's net once the tree is repaired, so
# every register and SRAM clock moves alike and the SRAM clocks keep their
# lead. In each round every cell of CLOCK_PORT_DELAY_CELLS is tried there,
# and the one that brings the mean arrivals at the slow and fast corners
# nearest CLOCK_PORT_ARRIVAL, revision B's after its clock tree, stays,
# until none brings them nearer.
estimate_parasitics -placement
set miss [port_clock_miss $clock_pins]
puts [format "port clock: %d port registers at %.3f and %.3f ns on average at the slow and fast corners, revision B's at %s ns" \
  [llength $clock_pins] [mean_port_clock $clock_pins slow] [mean_port_clock $clock_pins fast] \
  [join $::env(CLOCK_PORT_ARRIVAL) " and "]]
set added {}
set buffers {}
while { [llength $added] < 8 } {
  set best ""
  set best_miss $miss
  foreach cell $::env(CLOCK_PORT_DELAY_CELLS) {
    begin_trial
    insert_buffer -net [$root_net getName] -buffer_cell $cell -location $root_place \
      -buffer_name clock_port_delay -net_name clock_port_delay
    estimate_parasitics -placement
    set trial [port_clock_miss $clock_pins]
    end_trial -undo
    if { $trial < $best_miss } {
      set best $cell
      set best_miss $trial
    }
  }
  if { $best eq "" } {
    break
  }
  lappend buffers [insert_buffer -net [$root_net getName] -buffer_cell $best -location $root_place \
    -buffer_name clock_port_delay -net_name clock_port_delay]
  estimate_parasitics -placement
  set miss [port_clock_miss $clock_pins]
  lappend added $best
}
foreach buffer $buffers {
  set_dont_touch $buffer
}
if { [llength $buffers] } {
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
puts [format "port clock: %s added behind the root, port registers at %.3f and %.3f ns on average" \
  [expr {[llength $added] ? [join $added {, }] : "nothing"}] [mean_port_clock $clock_pins slow] \
  [mean_port_clock $clock_pins fast]]
