# Port timing of one corner, as its timing model should give it

# Stop on a cell Liberty of another revision
source [file join [file dirname [info script]] handoff_revision.tcl]

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Load the corner, constraints and parasitics as the model's session does
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)

set report [open $::env(HANDOFF_TIMING) w]
puts $report "corner $::env(HANDOFF_CORNER)"
puts $report "revision $cell_revision"

# Count every port from the clock edge at the clock pin
# A model holds no uncertainty, and its arcs start at the clock pin, so the
# budgets give way to zero delays on every port.
set clock [lindex [all_clocks] 0]
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set ::period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
puts $report "clock $clock_port period $::period slew [format %.5f [get_property [get_ports $clock_port] slew_max_rise]]"

set ::output_names [lmap port $outputs {get_full_name $port}]

# Worst path of the given kind, without those that end at an output if asked
proc worst_path {arguments delay {registers_only 0}} {
  set found ""
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    if {$registers_only && [get_full_name [get_property $path endpoint]] in $::output_names} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set found $path
    }
  }
  return $found
}

# Setup and hold at each input, with the constraints' derates
# Paths from an input to an output are left to the combinational arcs.
proc constraint {port edge kind} {
  set path [worst_path [list -${edge}_from $port] [expr {$kind eq "setup" ? "max" : "min"}] 1]
  if {$path eq ""} {
    return ""
  }
  set slack [get_property $path slack]
  return [expr {$kind eq "setup" ? $::period - $slack : -$slack}]
}

set constraints [dict create]
foreach port $inputs {
  foreach edge {rise fall} {
    foreach kind {setup hold} {
      set value [constraint $port $edge $kind]
      if {$value ne ""} {
        dict set constraints [list $kind [get_full_name $port] $edge] $value
      }
    }
  }
}

puts "handoff: setup and hold of [dict size $constraints] input edges"

# Time them again with every other data input at the cells' largest slew
# The model writer characterizes one input at a time with the others at the
# last index of its slew tables, close to the cell library's
# default_max_transition.
# Where another input's cone joins the path, the late slew and so the setup
# grow. The early slew keeps the smaller value, so hold does not move.
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> largest]} {
  revision_stop "cell Liberty $cell_library gives no default_max_transition in its first 60 lines"
}
puts $report "others $largest"
set_input_transition $largest $inputs
foreach port $inputs {
  set name [get_full_name $port]
  set_input_transition 0 $port
  foreach edge {rise fall} {
    puts $report "slew $name $edge [format %.5f [get_property $port slew_max_$edge]]"
    foreach kind {setup hold} {
      if {[dict exists $constraints [list $kind $name $edge]]} {
        puts $report "$kind $clock_port $name $edge [format %.5f [dict get $constraints [list $kind $name $edge]]]\
          [format %.5f [constraint $port $edge $kind]]"
      }
    }
  }
  set_input_transition $largest $port
}
set_input_transition 0 $inputs

puts "handoff: setup and hold again with the other inputs at $largest ns"

# Delays without derates
# The model's delay arcs are nominal, and the chip applies its own derates
# to them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Combinational paths from inputs to outputs
foreach port $outputs {
  set name [get_full_name $port]
  puts $report "load $name [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]"
  if {[worst_path [list -from $inputs -to $port] max] eq ""} {
    continue
  }
  foreach source $inputs {
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        set path [worst_path [list -from $source -${edge}_to $port] $delay]
        if {$path ne ""} {
          puts $report "$kind [get_full_name $source] $name $edge [format %.5f [get_property $path arrival]]"
        }
      }
    }
  }
}

puts "handoff: combinational paths timed"

# Clock to output
set_false_path -from $inputs
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind delay} {late max early min} {
      set path [worst_path [list -${edge}_to $port] $delay]
      if {$path ne ""} {
        puts $report "$kind $clock_port $name $edge [format %.5f [get_property $path arrival]]"
      }
    }
  }
}

# Insertion delay at the register and memory clock pins
set latest ""
set earliest ""
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$latest eq "" || $late > $latest} {
    set latest $late
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
}
puts $report "latency $clock_port max [format %.5f $latest] min [format %.5f $earliest]"

close $report
puts "handoff: port timing of $::env(HANDOFF_CORNER) in $::env(HANDOFF_TIMING)"
