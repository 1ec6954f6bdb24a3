# Pattern read path and broadcast

# Load the database at the slow corner
# A database after global routing is timed on its global routes, read from
# the guides, and an earlier one on the placement's wire estimate.
define_corners slow
foreach library $::env(PATTERN_LIBS) {
  read_liberty -corner slow $library
}
read_db $::env(PATTERN_DB)
source $::env(PATTERN_RC)
set routed [expr {[info exists ::env(PATTERN_GUIDES)] && $::env(PATTERN_GUIDES) ne ""}]
if { $routed } {
  read_guides $::env(PATTERN_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
foreach sdc $::env(PATTERN_SDC) {
  read_sdc $sdc
}
set stage [file rootname [file tail $::env(PATTERN_DB)]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the pattern macros by their wrappers
# PATTERN_WRAPPERS names revision G's u_pat, or revision F's u_pat0 and
# u_pat1 for comparison. PATTERN_UNITS are the units whose registers carry
# the read data on towards the solvers.
set wrappers [expr {[info exists ::env(PATTERN_WRAPPERS)] ? $::env(PATTERN_WRAPPERS) : "u_pat"}]
set units [expr {[info exists ::env(PATTERN_UNITS)] ? $::env(PATTERN_UNITS) : "u_pat u_pat_broadcast"}]
set macros {}
foreach wrapper $wrappers {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./_\]u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 801 "Expected one macro under $wrapper, found [llength $found]."
  }
  lappend macros {*}$found
}

proc in_units { inst units } {
  foreach unit $units {
    if { [string first $unit. [$inst getName]] == 0 } {
      return 1
    }
  }
  return 0
}

# Follow a net through repeaters to the cells that it reaches
# Returns the nets on the way, the registers and the other cells. Scan
# inputs are left out, since the chains join neighbouring registers, and so
# are repeaters that lead to scan inputs alone.
proc pattern_loads { net } {
  set nets {}
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE} } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] } {
      lappend registers $inst
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lassign [pattern_loads [$out getNet]] found_nets found_registers found_others
          lappend nets {*}$found_nets
          lappend registers {*}$found_registers
          lappend others {*}$found_others
        }
      }
    } elseif { ![string match sg13g2_antenna* [$master getName]] } {
      lappend others $inst
    }
  }
  if { [llength $registers] + [llength $others] > 0 } {
    set nets [linsert $nets 0 $net]
  }
  return [list $nets [lsort -unique $registers] [lsort -unique $others]]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Half the perimeter of a net's pins, in um
proc net_span { net } {
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if { [llength $boxes] < 2 } {
    return 0.0
  }
  set xs [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]
  set ys [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Find the capture registers behind the macros' data pins
set read_nets {}
set capture {}
set read_logic 0
foreach pat $macros {
  foreach net [output_nets $pat] {
    lassign [pattern_loads $net] nets registers others
    lappend read_nets {*}$nets
    lappend capture {*}$registers
    incr read_logic [llength $others]
  }
}
set capture [lsort -unique $capture]
if { [llength $capture] == 0 } {
  utl::error FLW 802 "No register reads the pattern macros' data."
}

# Sort the later registers of the pattern units
# A register whose loads all lie in the pattern units is a stage on the
# way, and one that reaches the solvers is a broadcast register. Without
# broadcast registers, as in revision F, the capture registers reach the
# solvers themselves.
set inner_nets {}
set broadcast_nets {}
set broadcast {}
set solver_loads {}
set seen $capture
set queue $capture
while { [llength $queue] > 0 } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set nets {}
  set outside 0
  foreach net [output_nets $inst] {
    lassign [pattern_loads $net] found registers others
    lappend nets {*}$found
    foreach load [concat $registers $others] {
      if { [in_units $load $units] } {
        if { $load in $registers && [lsearch -exact $seen $load] < 0 } {
          lappend seen $load
          lappend queue $load
        }
      } else {
        incr outside
        lappend solver_loads $load
      }
    }
  }
  if { $outside > 0 && [lsearch -exact $capture $inst] < 0 } {
    lappend broadcast $inst
    lappend broadcast_nets {*}$nets
  } else {
    lappend inner_nets {*}$nets
  }
}
foreach pat $macros {
  puts [format "pattern: %s, %s %s at x %.2f um, clock tree %s" $stage [$pat getName] [[$pat getMaster] getName] \
    [expr {double([[$pat getBBox] xMin]) / $dbu}] [expr {$::clock_tree_built ? "built" : "ideal"}]]
}
puts [format "pattern: %d capture registers, %d other loads on the read data, %d registers on the way, %d broadcast registers, %d loads in the solvers" \
  [llength $capture] $read_logic [expr {[llength $seen] - [llength $capture] - [llength $broadcast]}] [llength $broadcast] \
  [llength [lsort -unique $solver_loads]]]

# Report the wire of each stage
set wire_file $::env(PATTERN_OUT).wire.txt
set stages [list "read data" $read_nets "capture onward" $inner_nets]
if { [llength $broadcast] > 0 } {
  lappend stages "broadcast to solvers" $broadcast_nets
}
foreach {label nets} $stages {
  set nets [lsort -unique $nets]
  set span 0.0
  foreach net $nets {
    set span [expr {$span + [net_span $net]}]
  }
  set line [format "pattern: %s wire, %d nets, %.0f um of pin spans" $label [llength $nets] $span]
  if { $routed } {
    report_wire_length -net [lmap net $nets { $net getName }] -global_route -file $wire_file
    set length 0.0
    set handle [open $wire_file]
    foreach row [split [read $handle] "\n"] {
      if { [lindex $row 0] eq "grt:" && [string is double -strict [lindex $row 2]] } {
        set length [expr {$length + [lindex $row 2]}]
      }
    }
    close $handle
    append line [format ", %.0f um routed globally" $length]
  }
  puts $line
}

# Report the worst setup path of each stage at the slow corner
set read_pins [get_pins -of_objects [get_cells [lmap pat $macros { $pat getName }]] -filter "direction == output"]
set checks [list "read data" [list -through $read_pins]]
set later {}
foreach inst $seen {
  if { [lsearch -exact $capture $inst] < 0 } {
    lappend later [$inst getName]
  }
}
if { [llength $later] > 0 } {
  lappend checks "capture onward" [list -from [get_cells [lmap inst $capture { $inst getName }]] \
    -to [get_pins -of_objects [get_cells $later] -filter "name == D"]]
} else {
  lappend checks "capture onward" [list -from [get_cells [lmap inst $capture { $inst getName }]]]
}
if { [llength $broadcast] > 0 } {
  lappend checks "broadcast to solvers" [list -from [get_cells [lmap inst $broadcast { $inst getName }]]]
}
foreach {label arguments} $checks {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -corner slow]
  if { [llength $paths] == 0 } {
    puts "pattern: $label, no constrained path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "pattern: %s worst setup %.3f ns at slow, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -through $read_pins -path_delay max -corner slow -fields {slew cap fanout} -digits 3
