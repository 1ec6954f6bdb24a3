# Paths from rst_n through the clear arcs

proc fail {message} {
  puts "reset arcs: FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      fail "$name names $path, which cannot be read"
    }
  }
  return $::env($name)
}

proc value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc given {name} {
  expr {[info exists ::env($name)] && $::env($name) ne ""}
}

# Clear pins of a cell and whether it is a register, once a cell
proc cell_kind {cell} {
  set name [$cell name]
  if {![dict exists $::kinds $name]} {
    set clears {}
    set register 0
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {$role eq "Reg Set/Clr"} {
        lappend clears [[$arcs from] name]
      } elseif {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        set register 1
      }
    }
    dict set ::kinds $name [list [lsort -unique $clears] $register]
  }
  return [dict get $::kinds $name]
}
set kinds {}

proc is_clear_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && [$pin port_name] in [lindex [cell_kind $cell] 0]}
}

# Output pin that drives the net of a pin, or port:NAME for an input port
proc driver_of {pin} {
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    return ""
  }
  set iterator [$net connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    set direction [get_property $other direction]
    if {[$other is_top_level_port] && $direction eq "input"} {
      set driver "port:[get_full_name $other]"
    } elseif {![$other is_top_level_port] && $direction eq "output"} {
      set driver $other
    }
  }
  $iterator finish
  return $driver
}

# Driver of a pin's net, followed back through buffers
# A delay cell that hold repair puts in is a buffer too.
proc through_buffers {pin} {
  set driver [driver_of $pin]
  while {$driver ne "" && ![string match port:* $driver]} {
    set instance [$driver instance]
    set cell [[$instance liberty_cell] name]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
      break
    }
    set driver [driver_of [get_pins [get_full_name $instance]/A]]
  }
  return $driver
}

# Tell whether an output port is the AND of the rst_n pin and other logic
# A clear from rst_n acts only while rst_n is low, and the pin then holds
# such a port low before the clear's path changes the other input.
proc held_by_reset {pin} {
  set driver [through_buffers $pin]
  if {$driver eq "" || [string match port:* $driver]} {
    return 0
  }
  set instance [$driver instance]
  if {![string match sg13g2_and2_* [[$instance liberty_cell] name]]} {
    return 0
  }
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {[through_buffers $input] eq "port:rst_n"} {
      return 1
    }
  }
  return 0
}

# Output port or macro input pin, the ends that the check judges
proc is_judged_pin {pin} {
  if {[get_property $pin direction] ne ([$pin is_top_level_port] ? "output" : "input")} {
    return 0
  }
  if {[$pin is_top_level_port]} {
    return 1
  }
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && [get_property $cell is_memory]}
}

if {[given RESET_ARCS_THREADS]} {
  sta::set_thread_count $::env(RESET_ARCS_THREADS)
}

# Read the slow corner
foreach library [input RESET_ARCS_LIBS] {
  read_liberty $library
}

# Read the layout in openroad, or the netlist
if {[given RESET_ARCS_DEF]} {
  if {[info commands read_def] eq ""} {
    fail "RESET_ARCS_DEF needs openroad, which reads DEF"
  }
  foreach lef [input RESET_ARCS_LEFS] {
    read_lef $lef
  }
  read_def [input RESET_ARCS_DEF]
  set design [file tail $::env(RESET_ARCS_DEF)]
} else {
  read_verilog [input RESET_ARCS_NETLIST]
  link_design [value RESET_ARCS_TOP]
  set design [file tail $::env(RESET_ARCS_NETLIST)]
}

# Refuse cells without timing
# The netlist reader links an unknown module as an empty box, so a missing
# Liberty would leave every path through it untimed.
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $instance ref_name]
  }
}
if {[dict size $boxes]} {
  fail "$design is not linked to timing for [join [dict keys $boxes] {, }]"
}
set leaves [llength [get_cells -hierarchical *]]
if {$leaves == 0} {
  fail "$design holds no instance"
}

# Read the extracted wires and refuse a file that does not fit
if {[given RESET_ARCS_SPEF]} {
  read_spef [input RESET_ARCS_SPEF]
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no parasitic annotation count in: $text"
  }
  # A driver whose net has no load, such as a spare cell's output, has no wire
  set loaded 0
  set pathless_drivers 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net]] > 0)} {
      incr loaded
    } else {
      incr pathless_drivers
    }
  }
  if {$loaded > 0 || $partial > 0 || $loaded + $pathless_drivers != $missing} {
    puts [string range $text 0 2000]
    fail "[file tail $::env(RESET_ARCS_SPEF)] leaves $loaded loaded drivers without wires and $partial in part"
  }
  if {$missing > 0} {
    puts "reset arcs: $missing drivers without a load have no wires"
  }
  set wires "extracted [file tail $::env(RESET_ARCS_SPEF)]"
} else {
  set wires "none"
}

# Read the functional mode
# A built tree is timed with propagated clocks, and the port budgets then
# count from its mean arrival.
set tree [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set ::clock_tree_built $tree
foreach sdc [input RESET_ARCS_SDC] {
  read_sdc $sdc
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {![llength [all_clocks]]} {
  fail "[join $::env(RESET_ARCS_SDC) { }] defines no clock"
}

# Hold scan off as the functional mode does
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]] != 1} {
    fail "$design has no port $name"
  }
  set_case_analysis 0 [get_ports $name]
}
set reset [get_ports -quiet rst_n]
if {[llength $reset] != 1} {
  fail "$design has no port rst_n"
}

# Time the clear and preset arcs and the recovery checks
sta::set_preset_clr_arcs_enabled 1
sta::set_recovery_removal_checks_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  fail "the timer did not take the clear arcs"
}
puts "reset arcs: $design, $leaves instances, wires $wires, clocks [expr {$tree ? "propagated" : "ideal"}], clear arcs timed"

# Trace the fanout of rst_n through the clear arcs
# The trace stops at every register, so it is taken again from the outputs
# of each register that it clears, until no new one is found. Output ports
# and macro input pins met on the way must each end a timed path, because a
# pin whose check is switched off ends none and would pass unseen.
set cleared {}
set targets {}
set frontier [list $reset]
set behind 0
while {[llength $frontier]} {
  set next {}
  foreach pin [get_fanout -from $frontier -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {[is_judged_pin $pin]} {
      if {![dict exists $targets $name]} {
        dict set targets $name [list $pin $behind]
      }
    } elseif {[is_clear_pin $pin] && ![dict exists $cleared [get_full_name [$pin instance]]]} {
      dict set cleared [get_full_name [$pin instance]] 1
      lappend next {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
    }
  }
  set frontier $next
  set behind 1
}
puts "reset arcs: [dict size $cleared] registers cleared from rst_n, [dict size $targets] output ports and macro input pins reached"

# Find the worst path from rst_n to every endpoint
set limit [expr {[llength [sta::endpoints]] + 1}]
set ends [find_timing_paths -from $reset -path_delay max -unconstrained -group_path_count $limit -endpoint_path_count 1]
puts "reset arcs: [llength $ends] paths from rst_n"

# Keep the worst end at each pin, and whether its path passes a clear arc
# The path lists its pins from the endpoint back.
set reached {}
foreach end $ends {
  set name [get_full_name [$end pin]]
  set slack [expr {[$end is_unconstrained] ? "inf" : [sta::time_sta_ui [$end slack]]}]
  if {[dict exists $reached $name]} {
    set kept [lindex [dict get $reached $name] 2]
    if {$slack eq "inf" || ($kept ne "inf" && $kept <= $slack)} {
      continue
    }
  }
  set through 0
  foreach step [lrange [[$end path] pins] 1 end] {
    if {[is_clear_pin $step]} {
      set through 1
      break
    }
  }
  dict set reached $name [list [$end pin] $end $slack $through]
}

# Count a judged pin that ends no path as unconstrained
set pathless {}
dict for {name target} $targets {
  if {![dict exists $reached $name]} {
    lassign $target pin behind
    dict set reached $name [list $pin "" inf $behind]
    lappend pathless $name
  }
}

# Sort the endpoints into classes
set classes {
  ports     "output ports"        1
  held      "ports held by rst_n" 0
  macros    "macro input pins"    1
  gates     "clock gate enables"  0
  tied      "tied register data"  0
  registers "reset register data" 0
  clears    "register clears"     0
  other     "other endpoints"     0
}
set figures {}
foreach {class label judged} $classes {
  dict set figures $class {count 0 clear 0 failing 0 open 0 worst "" pin ""}
}
dict for {name entry} $reached {
  lassign $entry pin end slack through
  if {[$pin is_top_level_port]} {
    set class [expr {[held_by_reset $pin] ? "held" : "ports"}]
  } else {
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    lassign [cell_kind $cell] clears register
    if {[get_property $cell is_memory]} {
      set class macros
    } elseif {[string match sg13g2_slgcp_* [$cell name]]} {
      set class gates
    } elseif {[$pin port_name] in $clears} {
      set class clears
    } elseif {$register} {
      set class [expr {[dict exists $cleared [get_full_name $instance]] ? "registers" : "tied"}]
    } else {
      set class other
    }
  }
  dict set reached $name [list $pin $end $slack $through $class]

  # Add the end to its class
  set tally [dict get $figures $class]
  dict incr tally count
  dict incr tally clear $through
  set worst [dict get $tally worst]
  if {$slack eq "inf"} {
    dict incr tally open
    if {$worst eq "" && $end ne ""} {
      dict set tally pin $pin
    }
  } else {
    if {$slack < 0} {
      dict incr tally failing
    }
    if {$worst eq "" || $slack < $worst} {
      dict set tally worst $slack
      dict set tally pin $pin
    }
  }
  dict set figures $class $tally
}

# Print one line a class
set lines [list [format "%-20s %9s %10s %9s %8s %13s  %s" class endpoints "clear arc" "worst ns" failing unconstrained verdict]]
set refused 0
foreach {class label judged} $classes {
  set tally [dict get $figures $class]
  set bad [expr {[dict get $tally failing] + [dict get $tally open]}]
  if {$class eq "other" && [dict get $tally count] == 0} {
    continue
  }
  if {$judged} {
    set verdict [expr {$bad ? "FAIL" : "pass"}]
    incr refused $bad
  } else {
    set verdict "reported"
  }
  set shown "-"
  if {[dict get $tally worst] ne ""} {
    set shown [format %.3f [dict get $tally worst]]
  }
  lappend lines [format "%-20s %9d %10d %9s %8d %13d  %s" $label [dict get $tally count] [dict get $tally clear] \
    $shown [dict get $tally failing] [dict get $tally open] $verdict]
}
foreach line $lines {
  puts "reset arcs: $line"
}

# Write the classes, the refused ends and the worst path of each failing class
set report [value RESET_ARCS_REPORT]
file mkdir [file dirname $report]
set handle [open $report.part w]
puts $handle "Paths from rst_n with the clear arcs timed: $design, wires $wires"
puts $handle ""
puts $handle [join $lines \n]
puts $handle ""
puts $handle "Failing or unconstrained output ports and macro input pins (slack ns, clear arc)"
foreach name [lsort -dictionary [dict keys $reached]] {
  lassign [dict get $reached $name] pin end slack through class
  if {$class ni {ports macros} || ($slack ne "inf" && $slack >= 0)} {
    continue
  }
  if {$end eq ""} {
    set shown "no path"
  } elseif {$slack eq "inf"} {
    set shown "unconstrained"
  } else {
    set shown [format %.3f $slack]
  }
  puts $handle [format "%-40s %13s %s" $name $shown [expr {$through ? "yes" : "no"}]]
}
foreach {class label judged} $classes {
  set tally [dict get $figures $class]
  if {[dict get $tally failing] + [dict get $tally open] == 0 || [dict get $tally pin] eq ""} {
    continue
  }
  set text ""
  with_output_to_variable text [list report_checks -from $reset -to [dict get $tally pin] -unconstrained \
    -path_delay max -fields {input_pin fanout} -digits 3]
  if {![string match "*Startpoint*" $text]} {
    fail "no path written for the $label"
  }
  puts $handle ""
  puts $handle "Worst path of the $label"
  puts $handle $text
}
close $handle
file rename -force $report.part $report
puts "reset arcs: worst paths written to $report"

# Judge the output ports and macro input pins
if {[llength $pathless]} {
  puts "reset arcs: [llength $pathless] pins reached from rst_n end no timed path, among them [join [lrange $pathless 0 9] {, }]"
}
if {$refused > 0} {
  fail "$refused output ports or macro input pins reached from rst_n fail or are unconstrained with the clear arcs timed"
}
puts "reset arcs: pass, every output port and macro input pin reached from rst_n meets setup with the clear arcs timed"
