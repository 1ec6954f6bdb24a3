# Hand-off view checks

# A wrong view exits with 1 and a file that cannot be read with 2, so that
# make stops on both.

proc fail {message} {
  puts "check: FAIL $::kind [file tail $::view]: $message"
  exit 1
}

proc refuse {message} {
  puts "check: FAIL $::kind [file tail $::view]: cannot check, $message"
  exit 2
}

proc pass {message} {
  puts "check: PASS $::kind [file tail $::view]: $message"
  exit 0
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    refuse "$path cannot be read"
  }
}

proc slurp {path} {
  readable $path
  set channel [open $path r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

# Name as the tools print it, without the escape of Verilog or SPEF
proc plain {name} {
  return [string map {\\ ""} $name]
}

# List the names in a and not in b
proc missing {a b} {
  set found {}
  foreach name $b {
    dict set present $name 1
  }
  foreach name $a {
    if {![info exists present] || ![dict exists $present $name]} {
      lappend found $name
    }
  }
  return $found
}

# Count with its noun and verb, as in "1 port has" or "2 ports have"
proc counted {count noun {verb ""}} {
  set text "$count $noun"
  if {$count != 1} {
    set text "${text}s"
  }
  if {$verb eq "has"} {
    append text [expr {$count == 1 ? " has" : " have"}]
  } elseif {$verb eq "is"} {
    append text [expr {$count == 1 ? " is" : " are"}]
  }
  return $text
}

proc sample {names} {
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

# Read the top module's ports by direction and its wires
proc read_netlist {path top} {
  set text [slurp $path]
  set start [string first "module $top " $text]
  if {$start < 0} {
    set start [string first "module $top(" $text]
  }
  if {$start < 0} {
    refuse "$path has no module $top"
  }
  set end [string first "endmodule" $text $start]
  if {$end < 0} {
    refuse "$path has no end of module $top"
  }
  set body [string range $text $start $end]
  set netlist [dict create input {} output {} inout {} wire {} text $body]
  set pattern {^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;}
  foreach line [split $body "\n"] {
    if {![regexp $pattern $line -> kind high low name]} {
      continue
    }
    set name [plain $name]
    if {$high eq ""} {
      dict lappend netlist $kind $name
      continue
    }
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      dict lappend netlist $kind "$name\[$bit\]"
    }
  }
  if {![llength [ports $netlist]]} {
    refuse "$path declares no ports of $top"
  }
  return $netlist
}

proc ports {netlist} {
  concat [dict get $netlist input] [dict get $netlist output] [dict get $netlist inout]
}

# Connections of a net in the netlist, besides its declaration
proc connections {netlist name} {
  set body [dict get $netlist text]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    regsub -all {[$]} $name {\\$} quoted
    set count [regexp -all "\[(\{,\\s\]$quoted\[)\},;\\s\]" $body]
    return [expr {$count - 1}]
  }
  set escaped "\\$name "
  set count 0
  set at 0
  while {[set at [string first $escaped $body $at]] >= 0} {
    incr count
    incr at
  }
  return [expr {$count - 1}]
}

# Ports named by get_ports on a line of SDC
proc port_names {text} {
  set names {}
  foreach {all braced bare} [regexp -all -inline {\[get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $text] {
    lappend names {*}$braced {*}$bare
  }
  return $names
}

# Ports held by case analysis
proc held_ports {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_case_analysis\s} $line]} {
      lappend names {*}[port_names $line]
    }
  }
  return $names
}

proc compare_ports {what names netlist} {
  set ports [ports $netlist]
  set absent [missing $ports $names]
  set extra [missing $names $ports]
  if {[llength $absent]} {
    fail "[llength $absent] of [llength $ports] ports [expr {[llength $absent] == 1 ? {has} : {have}}] no $what ([sample $absent])"
  }
  if {[llength $extra]} {
    fail "[counted [llength $extra] $what is] no port of the netlist ([sample $extra])"
  }
}

# Check a layout, a netlist or an abstract
proc check_gds {netlist top} {
  set text [slurp $::view]
  binary scan [string range $text 0 3] SS length type
  if {![info exists type] || $type != 0x0002} {
    fail "it does not begin with a GDS header record"
  }
  if {[string first $top $text] < 0} {
    fail "it holds no structure named $top"
  }
  pass "[file size $::view] bytes, structure $top present"
}

proc check_verilog {netlist top} {
  set own [read_netlist $::view $top]
  set count [llength [regexp -all -inline {\n\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?\S+\s*\(} [dict get $own text]]]
  if {$count == 0} {
    fail "module $top has no instances"
  }
  pass "module $top with [llength [ports $own]] ports and $count instances"
}

proc check_lef {netlist top} {
  set text [slurp $::view]
  if {![regexp "MACRO $top\\s" $text]} {
    fail "it has no macro $top"
  }
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    fail "macro $top has no size"
  }
  set pins {}
  set supplies {}
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set current $name
      set use SIGNAL
    } elseif {$current ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {$current ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $current} {
      if {$use eq "POWER" || $use eq "GROUND"} {
        lappend supplies $current
      } else {
        lappend pins [plain $current]
      }
      set current ""
    }
  }
  compare_ports "LEF pin" $pins $netlist
  if {![llength $supplies]} {
    fail "it has no supply pin"
  }
  set obstructions [regexp -all -inline {LAYER\s+(\S+)\s*;\s*RECT} [lindex [regexp -inline {OBS(.*?)END} $text] 1]]
  set layers [lsort -unique [lmap {all layer} $obstructions {set layer}]]
  if {![llength $layers]} {
    fail "it has no obstruction"
  }
  pass "$width x $height um, [llength $pins] signal pins equal to the netlist's ports, supplies [join $supplies {, }], obstructions on [join $layers {, }]"
}

# Check a corner's timing model against the netlist and the model's SDC
proc check_lib {netlist top corner sdc} {
  set text [slurp $::view]
  if {![regexp "cell\\s*\\(\\s*\"?$top\"?\\s*\\)" $text]} {
    fail "it has no cell $top"
  }
  if {![regexp {^(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> - whole fraction minus degrees]} {
    refuse "corner $corner is not of the form NAME_1p08V_125C"
  }
  set voltage "$whole.$fraction"
  set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nominal_voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_temperature
  if {![info exists nominal_voltage] || abs($nominal_voltage - $voltage) > 0.001} {
    fail "nominal voltage [expr {[info exists nominal_voltage] ? $nominal_voltage : {none}}] is not that of $corner"
  }
  if {![info exists nominal_temperature] || abs($nominal_temperature - $temperature) > 0.1} {
    fail "nominal temperature [expr {[info exists nominal_temperature] ? $nominal_temperature : {none}}] is not that of $corner"
  }

  # Gather pins, clock pins and the pins of each arc
  set pins {}
  set clocks {}
  set arcs [dict create]
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set current [plain $name]
      lappend pins $current
    } elseif {[regexp {^\s*clock\s*:\s*true} $line] && $current ne ""} {
      lappend clocks $current
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related] && $current ne ""} {
      dict set arcs $current 1
      dict set arcs [plain $related] 1
    }
  }
  compare_ports "Liberty pin" $pins $netlist
  if {![llength $clocks]} {
    fail "no pin is a clock"
  }

  # Every output needs an arc, and only inputs held by case analysis may lack one
  set bare {}
  foreach port [ports $netlist] {
    if {![dict exists $arcs $port]} {
      lappend bare $port
    }
  }
  set held [held_ports [slurp $sdc]]
  set unheld [missing $bare $held]
  if {[llength $unheld]} {
    fail "[counted [llength $unheld] port has] no timing arc and no case analysis ([sample $unheld])"
  }
  pass "cell $top at $voltage V and $temperature C, [llength $pins] pins equal to the netlist's ports, clock [join $clocks {, }], without arcs only [expr {[llength $bare] ? [join $bare {, }] : {none}}] (case analysis)"
}

# Check parasitics for every net of the netlist
proc spef_nets {path} {
  set channel [open $path r]
  set names [dict create]
  set nets {}
  set design ""
  set section ""
  set total 0.0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      lassign $line - id capacitance
      lappend nets $id
      set total [expr {$total + $capacitance}]
    } elseif {$section eq "*NAME_MAP" && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names "*$index" [plain $name]
    } elseif {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
    } elseif {[regexp {^\*[A-Z_]+$} [string trim $line]]} {
      set section [string trim $line]
    }
  }
  close $channel
  set resolved [lmap id $nets {expr {[dict exists $names $id] ? [dict get $names $id] : [plain $id]}}]
  return [list $design $resolved $total]
}

proc check_spef {netlist top} {
  readable $::view
  lassign [spef_nets $::view] design nets total
  if {$design ne $top} {
    fail "its design is '$design', not $top"
  }
  set all [concat [ports $netlist] [dict get $netlist wire]]
  set absent [missing $all $nets]
  set unloaded {}
  set loaded {}
  foreach name $absent {
    if {[connections $netlist $name] <= 1} {
      lappend unloaded $name
    } else {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[counted [llength $loaded] net] with a load [expr {[llength $loaded] == 1 ? {is} : {are}}] missing ([sample $loaded])"
  }
  pass "[llength $nets] nets, [format %.3f $total] pF in all, [llength $absent] of [llength $all] netlist nets missing, each with one connection or none ([sample $unloaded])"
}

# Check that a corner's parasitics are the nominal ones scaled
proc check_scale {netlist top reference factor} {
  readable $reference
  set total [lindex [spef_nets $::view] 2]
  set nominal [lindex [spef_nets $reference] 2]
  if {$nominal <= 0} {
    fail "[file tail $reference] has no capacitance"
  }
  set ratio [expr {$total / $nominal}]
  if {abs($ratio - $factor) > 0.001} {
    fail "capacitance is [format %.4f $ratio] times the nominal, not $factor"
  }
  pass "[format %.3f $total] pF, [format %.4f $ratio] times the nominal [format %.3f $nominal] pF"
}

# Check that the constraints stand alone and reach every port
proc check_sdc {netlist top} {
  set text [slurp $::view]
  if {[regexp -line {^\s*(source|package)\s} $text]} {
    fail "it reads another file"
  }
  set clock_ports {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*create_clock\s} $line]} {
      lappend clock_ports {*}[port_names $line]
    }
  }
  if {![llength $clock_ports]} {
    fail "it creates no clock on a port"
  }
  foreach {command side} {set_input_delay max set_input_delay min set_output_delay max set_output_delay min} {
    set delayed($command,$side) {}
  }
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
      continue
    }
    set sides [regexp -all -inline -- {-(?:max|min)\M} $line]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      lappend delayed($command,[string range $side 1 end]) {*}[port_names $line]
    }
  }
  set held [held_ports $text]
  set inputs [missing [concat [dict get $netlist input] [dict get $netlist inout]] [concat $clock_ports $held]]
  set outputs [concat [dict get $netlist output] [dict get $netlist inout]]
  foreach {command ports} [list set_input_delay $inputs set_output_delay $outputs] {
    foreach side {max min} {
      set absent [missing $ports $delayed($command,$side)]
      if {[llength $absent]} {
        fail "[counted [llength $absent] port has] no $command -$side ([sample $absent])"
      }
    }
  }
  pass "clock on [join $clock_ports {, }], delays on [llength $inputs] inputs and [llength $outputs] outputs, case analysis on [expr {[llength $held] ? [join $held {, }] : {no port}}]"
}

# Check the pin order against the netlist
proc check_pins {netlist top} {
  set text [slurp $::view]
  set rows [lrange [split [string trim $text] "\n"] 2 end]
  set names {}
  foreach row $rows {
    lassign [split $row ","] order name direction edge layer position
    if {$position eq "" || ![string is double $position]} {
      fail "row '$row' has no position"
    }
    if {$direction ni {INPUT OUTPUT INOUT}} {
      fail "pin $name has direction '$direction'"
    }
    if {$direction eq "INOUT"} {
      continue
    }
    if {$edge ni {west north east south}} {
      fail "signal pin $name lies on no edge ($edge)"
    }
    lappend names [plain $name]
  }
  if {[llength $names] != [llength [lsort -unique $names]]} {
    fail "a signal pin is listed twice"
  }
  compare_ports "row" $names $netlist
  pass "[llength $rows] rows, [llength $names] signal pins equal to the netlist's ports"
}

if {[llength $argv] < 3} {
  puts "usage: handoff_check.tcl KIND VIEW NETLIST \[ARGUMENTS\]"
  exit 2
}
lassign $argv kind view netlist_path
set top bragg
if {[info exists ::env(HANDOFF_TOP)]} {
  set top $::env(HANDOFF_TOP)
}
if {[info commands check_$kind] eq ""} {
  set view $kind
  refuse "no check of kind $kind"
}
if {![file isfile $view] || [file size $view] == 0} {
  fail "it is missing or empty"
}
set netlist [read_netlist $netlist_path $top]
check_$kind $netlist $top {*}[lrange $argv 3 end]
