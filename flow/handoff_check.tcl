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


# Read the outline, pins and supply straps of a DEF
# Coordinates stay in database units. The nets are only counted, by how many
# carry routing.
proc read_def {path {count_routed 0}} {
  readable $path
  set channel [open $path r]
  set layout [dict create units 0 die {} pins {} stripes {} routed 0 nets 0]
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        dict set layout units $units
      } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
        dict set layout die [list $x1 $y1 $x2 $y2]
      } elseif {[regexp {^(PINS|SPECIALNETS|NETS)\s} $line -> section]} {
        if {$section eq "NETS" && !$count_routed} {
          break
        }
      }
      continue
    }
    if {[string match "END $section*" $line]} {
      set section ""
      continue
    }
    if {$section eq "SPECIALNETS"} {
      if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
        set current $net
      }
      set pattern {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)}
      if {[regexp $pattern $line -> layer width x1 y1 x2 y2]} {
        if {$x2 eq "*"} {
          set x2 $x1
        }
        if {$y2 eq "*"} {
          set y2 $y1
        }
        dict lappend layout stripes [list $current $layer $width $x1 $y1 $x2 $y2]
      }
      continue
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    if {$section eq "PINS" && [regexp {^\s*-\s+(\S+)} $statement -> name]} {
      dict set layout pins [plain $name] [def_pin $statement]
    } elseif {$section eq "NETS" && [regexp {^\s*-\s} $statement]} {
      dict incr layout nets
      if {[regexp {\+\s+(ROUTED|FIXED|COVER)\s} $statement]} {
        dict incr layout routed
      }
    }
    set statement ""
  }
  close $channel
  if {[dict get $layout units] == 0 || [llength [dict get $layout die]] != 4} {
    refuse "$path has no units or no rectangular die area"
  }
  if {![dict size [dict get $layout pins]]} {
    refuse "$path has no pins"
  }
  return $layout
}

# Direction, use and shapes of one DEF pin, placed on the die
proc def_pin {statement} {
  set direction INOUT
  set use SIGNAL
  regexp {\+\s+DIRECTION\s+(\S+)} $statement -> direction
  regexp {\+\s+USE\s+(\S+)} $statement -> use
  set rects {}
  regsub -all {\+\s+PORT\M} $statement "\x01" marked
  set parts [split $marked "\x01"]
  if {[llength $parts] > 1} {
    set parts [lrange $parts 1 end]
  }
  foreach part $parts {
    if {![regexp {\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $part -> x y orient]} {
      refuse "pin statement has no placement: [string range [string trim $statement] 0 80]"
    }
    set shape {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)}
    foreach {all layer x1 y1 x2 y2} [regexp -all -inline $shape $part] {
      lassign [oriented $orient $x1 $y1] ax ay
      lassign [oriented $orient $x2 $y2] bx by
      lappend rects [list $layer [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
        [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
    }
  }
  return [dict create direction $direction use $use rects [lsort $rects]]
}

proc oriented {orient x y} {
  switch -- $orient {
    N  {return [list $x $y]}
    S  {return [list [expr {-$x}] [expr {-$y}]]}
    W  {return [list [expr {-$y}] $x]}
    E  {return [list $y [expr {-$x}]]}
    FN {return [list [expr {-$x}] $y]}
    FS {return [list $x [expr {-$y}]]}
    FW {return [list $y $x]}
    FE {return [list [expr {-$y}] [expr {-$x}]]}
  }
  refuse "unknown orientation $orient"
}

# Read a LEF abstract, in the database units given
proc read_lef {path top units} {
  set text [slurp $path]
  if {![regexp "MACRO $top\\s" $text]} {
    fail "it has no macro $top"
  }
  set abstract [dict create size {} origin {0 0} pins {} obstructions {}]
  set current ""
  set block ""
  set layer ""
  set number {-?[0-9.]+}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*SIZE\\s+($number)\\s+BY\\s+($number)" $line -> width height]} {
      dict set abstract size [list [dbu $width $units] [dbu $height $units]]
    } elseif {[regexp "^\\s*ORIGIN\\s+($number)\\s+($number)" $line -> x y]} {
      dict set abstract origin [list [dbu $x $units] [dbu $y $units]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set current [plain $name]
      set block pin
      dict set abstract pins $current [dict create direction INOUT use SIGNAL rects {}]
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set block obs
    } elseif {$block eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set abstract pins $current direction $direction
    } elseif {$block eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set abstract pins $current use $use
    } elseif {$block ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$block eq "obs"} {
        dict lappend abstract obstructions $layer
      }
    } elseif {$block ne "" && [regexp "^\\s*RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $line -> x1 y1 x2 y2]} {
      if {$block eq "pin"} {
        set rect [list $layer [dbu [expr {min($x1, $x2)}] $units] [dbu [expr {min($y1, $y2)}] $units] \
          [dbu [expr {max($x1, $x2)}] $units] [dbu [expr {max($y1, $y2)}] $units]]
        dict set abstract pins $current rects [lsort [concat [dict get $abstract pins $current rects] [list $rect]]]
      }
    } elseif {$block eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && [plain $name] eq $current} {
      set block ""
    } elseif {$block eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set block ""
    }
  }
  if {[llength [dict get $abstract size]] != 2} {
    fail "macro $top has no size"
  }
  return $abstract
}

# Pitch of parallel straps, from the centres across them
proc pitch {rects units} {
  set centres {}
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    lappend centres [expr {$y2 - $y1 > $x2 - $x1 ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
  }
  set centres [lsort -real $centres]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend steps [format %g [expr {($b - $a) / $units}]]
  }
  set steps [lsort -unique -real $steps]
  if {![llength $steps]} {
    return ""
  }
  return " at [join $steps { and }] um pitch"
}

proc dbu {microns units} {
  return [expr {round($microns * $units)}]
}

# Edges of the die that a shape touches
proc sides {rect die} {
  lassign $rect layer x1 y1 x2 y2
  lassign $die left bottom right top
  set found {}
  foreach {side touches} [list west [expr {$x1 <= $left}] east [expr {$x2 >= $right}] \
      south [expr {$y1 <= $bottom}] north [expr {$y2 >= $top}]] {
    if {$touches} {
      lappend found $side
    }
  }
  return $found
}

proc show_rect {rect units} {
  lassign $rect layer x1 y1 x2 y2
  return [format "%s (%g %g) (%g %g)" $layer [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
    [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}

# Check the abstract against the netlist and the layout
proc check_lef {netlist top def} {
  set layout [read_def $def]
  set units [dict get $layout units]
  set abstract [read_lef $::view $top $units]
  lassign [dict get $layout die] left bottom right top_edge
  set die [list 0 0 [expr {$right - $left}] [expr {$top_edge - $bottom}]]
  lassign [dict get $abstract origin] origin_x origin_y

  # Outline
  lassign [dict get $abstract size] width height
  if {$width != [lindex $die 2] || $height != [lindex $die 3]} {
    fail "size [expr {double($width) / $units}] x [expr {double($height) / $units}] um is not the die's\
      [expr {double([lindex $die 2]) / $units}] x [expr {double([lindex $die 3]) / $units}] um"
  }

  # Pins against the netlist and the layout
  set signals {}
  set supplies {}
  dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] in {POWER GROUND}} {
      lappend supplies $name
    } else {
      lappend signals $name
    }
  }
  compare_ports "LEF pin" $signals $netlist
  set layout_pins [dict keys [dict get $layout pins]]
  set absent [missing $layout_pins [dict keys [dict get $abstract pins]]]
  if {[llength $absent]} {
    fail "[counted [llength $absent] pin] of the layout [expr {[llength $absent] == 1 ? {is} : {are}}] not in the abstract ([sample $absent])"
  }
  set extra [missing [dict keys [dict get $abstract pins]] $layout_pins]
  if {[llength $extra]} {
    fail "[counted [llength $extra] pin is] not in the layout ([sample $extra])"
  }
  set edges [dict create]
  set layers [dict create]
  foreach name [dict keys [dict get $abstract pins]] {
    set pin [dict get $abstract pins $name]
    set placed [dict get $layout pins $name]
    foreach field {direction use} {
      if {[dict get $pin $field] ne [dict get $placed $field]} {
        fail "pin $name has [string tolower $field] [dict get $pin $field] in the abstract and [dict get $placed $field] in the layout"
      }
    }
    set shifted [lsort [lmap rect [dict get $placed rects] {
      lassign $rect layer x1 y1 x2 y2
      list $layer [expr {$x1 - $left + $origin_x}] [expr {$y1 - $bottom + $origin_y}] \
        [expr {$x2 - $left + $origin_x}] [expr {$y2 - $bottom + $origin_y}]
    }]]
    set own [dict get $pin rects]
    if {$own ne $shifted} {
      set wrong [missing $own $shifted]
      set lost [missing $shifted $own]
      set detail [expr {[llength $wrong] ? "[show_rect [lindex $wrong 0] $units] in the abstract" : "no shape"}]
      append detail [expr {[llength $lost] ? " where the layout has [show_rect [lindex $lost 0] $units]" : " besides the layout's"}]
      fail "pin $name differs from the layout: $detail"
    }
    if {$name in $supplies} {
      continue
    }
    foreach rect $own {
      set touched [sides $rect $die]
      if {[llength $touched] != 1} {
        fail "pin $name has [show_rect $rect $units], which touches [expr {[llength $touched] ? [join $touched { and }] : {no edge}}]"
      }
      dict lappend edges [lindex $touched 0] $name
      dict lappend layers [lindex $rect 0] $name
    }
  }

  # Supply straps of the layout under the supply pins
  set straps {}
  foreach name $supplies {
    set own [dict get $abstract pins $name rects]
    set pin_layers [lsort -unique [lmap rect $own {lindex $rect 0}]]
    set count 0
    set used {}
    foreach stripe [dict get $layout stripes] {
      lassign $stripe net layer - x1 y1 x2 y2
      if {$net ne $name || $layer ni $pin_layers} {
        continue
      }
      set covered 0
      foreach rect $own {
        lassign $rect rect_layer rx1 ry1 rx2 ry2
        if {$rect_layer eq $layer && min($x1, $x2) - $left + $origin_x >= $rx1 && max($x1, $x2) - $left + $origin_x <= $rx2 &&
            min($y1, $y2) - $bottom + $origin_y >= $ry1 && max($y1, $y2) - $bottom + $origin_y <= $ry2} {
          set covered 1
          lappend used $rect
          break
        }
      }
      if {!$covered} {
        fail "the $name strap on $layer from ([expr {double($x1) / $units}] [expr {double($y1) / $units}]) to\
          ([expr {double($x2) / $units}] [expr {double($y2) / $units}]) um lies under no $name pin shape"
      }
      incr count
    }
    set bare [missing $own $used]
    if {$count == 0 || [llength $bare]} {
      fail "$name has [llength $own] pin shapes on [join $pin_layers {, }], and [llength $bare] of them cover no strap of the layout"
    }
    lappend straps "$name [llength $own] on [join $pin_layers {, }][pitch $own $units]"
  }
  if {![llength $straps]} {
    fail "it has no supply pin"
  }

  set obstructed [lsort -unique [dict get $abstract obstructions]]
  if {![llength $obstructed]} {
    fail "it has no obstruction"
  }
  set placement [lmap side {west north east south} {
    if {![dict exists $edges $side]} continue
    set text "[llength [dict get $edges $side]] $side"
  }]
  set pin_layers [lmap layer [lsort [dict keys $layers]] {set text "$layer [llength [dict get $layers $layer]]"}]
  pass "[format %g [expr {double($width) / $units}]] x [format %g [expr {double($height) / $units}]] um as the die, [llength $signals] signal pins as the\
    layout's and the netlist's ports ([join $placement {, }]; [join $pin_layers {, }]), straps [join $straps {; }],\
    obstructions on [join $obstructed {, }]"
}

# Read Liberty into groups, each with its type, arguments, attributes and groups
proc read_liberty {path} {
  set text [slurp $path]
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\r?\n} $text " " text
  set pattern {(\})|([A-Za-z_][A-Za-z0-9_.]*)\s*(?::\s*("[^"]*"|[^;{}"]*?)\s*;|\(([^()]*)\)\s*(\{|;)?)}
  set ::group_count 0
  set stack [list [new_group root {}]]
  foreach {all close name value arguments opens} [regexp -all -inline $pattern $text] {
    set parent [lindex $stack end]
    if {$close ne ""} {
      if {[llength $stack] < 2} {
        refuse "$path closes more groups than it opens"
      }
      set stack [lrange $stack 0 end-1]
    } elseif {$opens eq "\{"} {
      set group [new_group $name [items $arguments]]
      lappend ::children($parent) $group
      lappend stack $group
    } elseif {$opens eq ";" || $arguments ne ""} {
      lappend ::attributes($parent) $name [items $arguments]
    } else {
      lappend ::attributes($parent) $name [string trim $value "\""]
    }
  }
  if {[llength $stack] != 1} {
    refuse "$path leaves [expr {[llength $stack] - 1}] groups open"
  }
  return [lindex $stack 0]
}

# Arguments of a group or complex attribute, each quoted string as one
# An item starts at a quote or at a character other than a space or comma,
# so that a table row after a line continuation stays whole.
proc items {arguments} {
  return [lmap item [regexp -all -inline {"[^"]*"|[^\s,"][^,]*} $arguments] {
    set item [string trim $item]
    expr {$item eq "" ? [continue] : [string trim $item "\""]}
  }]
}

proc new_group {type arguments} {
  set group [incr ::group_count]
  set ::type($group) $type
  set ::arguments($group) $arguments
  set ::attributes($group) {}
  set ::children($group) {}
  return $group
}

proc groups {group type} {
  return [lmap child $::children($group) {expr {$::type($child) eq $type ? $child : [continue]}}]
}

proc attribute {group name {default ""}} {
  foreach {key value} $::attributes($group) {
    if {$key eq $name} {
      return $value
    }
  }
  return $default
}

proc numbers {text} {
  return [lmap item [split [join $text ","] ", "] {expr {$item eq "" ? [continue] : double($item)}}]
}

# Value of a table at the given conditions, and the most that linear
# interpolation can be off by there, from the table's own curvature
proc lookup {table conditions} {
  set template [lindex $::arguments($table) 0]
  set rows [attribute $table values]
  if {$template eq "scalar"} {
    return [list [lindex [numbers $rows] 0] 0.0]
  }
  if {![dict exists $::templates $template]} {
    refuse "table $::type($table) names no known template $template"
  }
  set axes {}
  foreach index {1 2} {
    set variable [dict get $::templates $template variable_$index]
    if {$variable eq ""} {
      continue
    }
    if {![dict exists $conditions $variable]} {
      refuse "no condition is known for $variable of template $template"
    }
    set points [attribute $table index_$index [dict get $::templates $template index_$index]]
    lappend axes [list [numbers $points] [dict get $conditions $variable]]
  }
  set grid [lmap row $rows {numbers $row}]
  if {[llength $axes] == 1} {
    set grid [list [concat {*}$grid]]
    set axes [list {{0.0} 0.0} [lindex $axes 0]]
  }
  lassign $axes first second
  lassign $first first_points first_at
  lassign $second second_points second_at
  lassign [segment $first_points $first_at] i weight_i bound_i
  lassign [segment $second_points $second_at] j weight_j bound_j
  set row0 [lindex $grid $i]
  set row1 [lindex $grid [expr {min($i + 1, [llength $grid] - 1)}]]
  set value 0.0
  foreach row [list $row0 $row1] row_weight [list [expr {1 - $weight_i}] $weight_i] {
    set near [lindex $row $j]
    set far [lindex $row [expr {min($j + 1, [llength $row] - 1)}]]
    set value [expr {$value + $row_weight * ((1 - $weight_j) * $near + $weight_j * $far)}]
  }
  set curve_i [curvature $first_points [lmap row $grid {lindex $row $j}] $i]
  set curve_j [curvature $second_points $row0 $j]
  set bound [expr {$bound_i * $curve_i + $bound_j * $curve_j}]
  return [list $value $bound]
}

# Segment of an axis that holds a point, its weight, and half the product of
# the distances to both ends, which times the curvature bounds the error
proc segment {points at} {
  set last [expr {[llength $points] - 1}]
  if {$last == 0} {
    return {0 0.0 0.0}
  }
  set tolerance 1e-9
  if {$at < [lindex $points 0] - $tolerance || $at > [lindex $points end] + $tolerance} {
    fail "condition $at lies outside the table's index [lindex $points 0] to [lindex $points end]"
  }
  for {set i 0} {$i < $last - 1 && $at > [lindex $points [expr {$i + 1}]]} {incr i} {}
  set low [lindex $points $i]
  set high [lindex $points [expr {$i + 1}]]
  set weight [expr {($at - $low) / ($high - $low)}]
  set spread [expr {max(0.0, ($at - $low) * ($high - $at) / 2.0)}]
  if {$spread < $tolerance * $tolerance} {
    set spread 0.0
  }
  return [list $i $weight $spread]
}

# Largest second derivative next to a segment, from three table points
proc curvature {points values i} {
  set worst 0.0
  foreach start [list [expr {$i - 1}] $i] {
    if {$start < 0 || $start + 2 >= [llength $points]} {
      continue
    }
    lassign [lrange $points $start [expr {$start + 2}]] x0 x1 x2
    lassign [lrange $values $start [expr {$start + 2}]] y0 y1 y2
    set second [expr {2.0 * (($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0)}]
    set worst [expr {max($worst, abs($second))}]
  }
  return $worst
}

# Read the block's own port timing, as the corner's session reported it
proc read_timing {path} {
  set timing [dict create corner "" revision "" clock "" period 0 others "" slews {} loads {} values {} latency {}]
  set channel [open [readable_path $path] r]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      corner {
        dict set timing corner [lindex $line 1]
      }
      revision {
        dict set timing revision [lindex $line 1]
      }
      clock {
        lassign $line - port - period - slew
        dict set timing clock $port
        dict set timing period $period
        dict set timing slews $port,rise $slew
        dict set timing slews $port,fall $slew
      }
      slew {
        lassign $line - port edge value
        dict set timing slews $port,$edge $value
      }
      load {
        lassign $line - port value
        dict set timing loads $port $value
      }
      others {
        dict set timing others [lindex $line 1]
      }
      setup - hold {
        lassign $line kind from to edge value loaded
        if {![string is double -strict $loaded]} {
          refuse "[file tail $path] gives no value with the other inputs at their largest slew: $line"
        }
        dict lappend timing values [list $kind $from $to $edge $value $loaded]
      }
      late - early {
        lassign $line kind from to edge value
        dict lappend timing values [list $kind $from $to $edge $value $value]
      }
      latency {
        lassign $line - port - latest - earliest
        dict set timing latency [list $latest $earliest]
      }
      default {
        refuse "[file tail $path] has an unread line: $line"
      }
    }
  }
  close $channel
  if {[dict get $timing clock] eq "" || ![llength [dict get $timing values]]} {
    refuse "[file tail $path] gives no clock or no port timing"
  }
  if {![string is double -strict [dict get $timing others]]} {
    refuse "[file tail $path] gives no slew of the other inputs"
  }
  return $timing
}

proc readable_path {path} {
  readable $path
  return $path
}

# Arcs of the model by pin, related pin and kind
# Setup and recovery count as setup, hold and removal as hold, a rising
# clock edge and any combinational type as a delay.
proc arc_kind {timing_type} {
  switch -glob -- $timing_type {
    setup_rising - recovery_rising {return setup}
    hold_rising - removal_rising {return hold}
    rising_edge - combinational* {return delay}
  }
  return ""
}

proc table_names {kind edge} {
  if {$kind in {setup hold}} {
    return ${edge}_constraint
  }
  return cell_$edge
}

# Check a corner's timing model against the netlist, its SDC and the block's own timing
proc check_lib {netlist top corner sdc timing_path} {
  set library [lindex [groups [read_liberty $::view] library] 0]
  if {$library eq ""} {
    fail "it has no library group"
  }
  set cell ""
  foreach candidate [groups $library cell] {
    if {[lindex $::arguments($candidate) 0] eq $top} {
      set cell $candidate
    }
  }
  if {$cell eq ""} {
    fail "it has no cell $top"
  }

  # Corner
  if {![regexp {^(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> - whole fraction minus degrees]} {
    refuse "corner $corner is not of the form NAME_1p08V_125C"
  }
  set voltage "$whole.$fraction"
  set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  set nominal_voltage [attribute $library nom_voltage none]
  set nominal_temperature [attribute $library nom_temperature none]
  if {![string is double -strict $nominal_voltage] || abs($nominal_voltage - $voltage) > 0.001} {
    fail "nominal voltage $nominal_voltage is not that of $corner"
  }
  if {![string is double -strict $nominal_temperature] || abs($nominal_temperature - $temperature) > 0.1} {
    fail "nominal temperature $nominal_temperature is not that of $corner"
  }
  set ::templates [dict create]
  foreach template [groups $library lu_table_template] {
    dict set ::templates [lindex $::arguments($template) 0] [dict create \
      variable_1 [attribute $template variable_1] variable_2 [attribute $template variable_2] \
      index_1 [attribute $template index_1] index_2 [attribute $template index_2]]
  }

  # Pins, buses included
  set pins [dict create]
  set clocks {}
  set search [list $cell]
  while {[llength $search]} {
    set group [lindex $search 0]
    set search [lrange $search 1 end]
    foreach child $::children($group) {
      if {$::type($child) eq "bus"} {
        lappend search $child
      } elseif {$::type($child) eq "pin"} {
        set name [plain [lindex $::arguments($child) 0]]
        dict set pins $name $child
        if {[attribute $child clock] eq "true"} {
          lappend clocks $name
        }
      }
    }
  }
  compare_ports "Liberty pin" [dict keys $pins] $netlist
  if {![llength $clocks]} {
    fail "no pin is a clock"
  }
  set timing [read_timing $timing_path]
  set clock [dict get $timing clock]
  if {$clock ni $clocks} {
    fail "the block is clocked at $clock, which is no clock pin of the model"
  }
  if {[dict get $timing corner] ne $corner} {
    refuse "[file tail $timing_path] is of corner [dict get $timing corner], not $corner"
  }
  set revision [dict get $timing revision]
  if {$revision eq ""} {
    refuse "[file tail $timing_path] gives no cell Liberty revision"
  }
  if {[info exists ::env(HANDOFF_REVISION)] && $revision ne $::env(HANDOFF_REVISION)} {
    fail "the block's timing was made with cell Liberty revision $revision, not the database's $::env(HANDOFF_REVISION)"
  }

  # Gather the arcs
  set arcs [dict create]
  dict for {name pin} $pins {
    foreach arc [groups $pin timing] {
      set kind [arc_kind [attribute $arc timing_type]]
      if {$kind eq ""} {
        continue
      }
      set related [plain [attribute $arc related_pin]]
      foreach edge {rise fall} {
        foreach table [groups $arc [table_names $kind $edge]] {
          dict lappend arcs [list $kind $related $name $edge] $table
        }
      }
    }
  }

  # Every input has setup and hold at the clock, and every output a delay from it
  set held [held_ports [slurp $sdc]]
  foreach port [dict get $netlist input] {
    if {$port eq $clock || $port in $held} {
      continue
    }
    foreach kind {setup hold} {
      if {![dict exists $arcs [list $kind $clock $port rise]] && ![dict exists $arcs [list $kind $clock $port fall]]} {
        fail "input $port has no $kind arc against $clock"
      }
    }
  }
  set held_outputs [expr {[info exists ::env(HANDOFF_HELD_OUTPUTS)] ? $::env(HANDOFF_HELD_OUTPUTS) : ""}]
  foreach port [dict get $netlist output] {
    set timed [expr {[dict exists $arcs [list delay $clock $port rise]] || [dict exists $arcs [list delay $clock $port fall]]}]
    regsub {\[[0-9]+\]$} $port "" base
    if {$base in $held_outputs} {
      if {$timed} {
        fail "output $port has a delay arc from $clock, though the mode holds it constant"
      }
    } elseif {!$timed} {
      fail "output $port has no delay arc from $clock"
    }
  }

  # Each value of the block's timing against the model at the same conditions
  set margin [expr {double([info exists ::env(HANDOFF_MARGIN_NS)] ? $::env(HANDOFF_MARGIN_NS) : 0.001)}]
  set allowance [expr {double([info exists ::env(HANDOFF_ALLOWANCE_NS)] ? $::env(HANDOFF_ALLOWANCE_NS) : 0.010)}]
  set delay_allowance [expr {double([info exists ::env(HANDOFF_DELAY_ALLOWANCE_NS)] ? $::env(HANDOFF_DELAY_ALLOWANCE_NS) : 0.002)}]
  set compared 0
  set largest 0.0
  set largest_at ""
  set widest 0.0
  set matched [dict create]
  foreach entry [dict get $timing values] {
    lassign $entry kind from to edge reference loaded
    set arc_kind [expr {$kind in {late early} ? "delay" : $kind}]
    set key [list $arc_kind $from $to $edge]
    if {![dict exists $arcs $key]} {
      fail "the model has no $kind arc from $from to $to ($edge), which the block's timing has"
    }
    dict set matched $key 1
    if {$arc_kind eq "delay"} {
      set pin [dict get $pins $to]
      set own [attribute $pin ${edge}_capacitance [attribute $pin capacitance 0]]
      set conditions [dict create \
        input_net_transition [condition $timing slews $from,[expr {$from eq $clock ? "rise" : $edge}]] \
        total_output_net_capacitance [expr {$own + [condition $timing loads $to]}]]
    } else {
      set conditions [dict create \
        related_pin_transition [condition $timing slews $from,rise] \
        constrained_pin_transition [condition $timing slews $to,$edge]]
    }
    set values {}
    set bound 0.0
    foreach table [dict get $arcs $key] {
      lassign [lookup $table $conditions] value table_bound
      lappend values $value
      set bound [expr {max($bound, $table_bound)}]
    }
    set model [expr {$kind eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    set low [expr {min($reference, $loaded)}]
    set high [expr {max($reference, $loaded)}]
    if {$bound > $margin} {
      fail "$kind of $to ($edge) may be off by [format %.1f [expr {$bound * 1000}]] ps from the table's interpolation alone,\
        more than the margin of [format %.1f [expr {$margin * 1000}]] ps"
    }
    set allowed_low [expr {$low - $margin - ($kind eq "early" ? $allowance : ($kind eq "late" ? $delay_allowance : 0.0))}]
    set allowed_high [expr {$high + $margin + ($kind eq "early" ? $delay_allowance : ($kind eq "late" ? $allowance : 0.0))}]
    set difference [expr {$model < $low ? $low - $model : ($model > $high ? $model - $high : 0.0)}]
    if {$model < $allowed_low || $model > $allowed_high} {
      set seen [expr {$low == $high ? [format %.5f $low] : "[format %.5f $low] to [format %.5f $high]"}]
      fail "$kind of $to ($edge) from $from is [format %.5f $model] ns in the model and $seen ns in the block's timing,\
        outside [format %.5f $allowed_low] to [format %.5f $allowed_high] ns"
    }
    if {$difference >= $largest} {
      set largest $difference
      set largest_at "$kind of $to ($edge)"
    }
    set widest [expr {max($widest, $bound)}]
    incr compared
  }
  set unmatched [missing [dict keys $arcs] [dict keys $matched]]
  if {[llength $unmatched]} {
    lassign [lindex $unmatched 0] kind from to edge
    fail "[counted [llength $unmatched] arc] of the model [expr {[llength $unmatched] == 1 ? {has} : {have}}] no counterpart in the block's timing, the first $kind from $from to $to ($edge)"
  }

  # Insertion delay of the clock tree
  set tree [dict get $pins $clock]
  lassign [dict get $timing latency] latest earliest
  foreach {type reference} [list max_clock_tree_path $latest min_clock_tree_path $earliest] {
    set values {}
    foreach arc [groups $tree timing] {
      if {[attribute $arc timing_type] eq $type} {
        foreach table [groups $arc cell_rise] {
          lappend values [lindex [lookup $table [dict create input_net_transition [condition $timing slews $clock,rise]]] 0]
        }
      }
    }
    if {![llength $values]} {
      fail "clock pin $clock has no $type arc"
    }
    if {$reference eq "" || abs([lindex $values 0] - $reference) > $margin} {
      fail "$type of $clock is [format %.5f [lindex $values 0]] ns in the model and $reference ns at the block's registers"
    }
  }

  set bare [expr {[llength $held] ? "[join $held {, }], held by case analysis" : "none"}]
  pass "cell $top at $voltage V and $temperature C, [dict size $pins] pins as the netlist's ports, clock $clock with insertion\
    [format %.3f $earliest] to [format %.3f $latest] ns; $compared setup, hold and delay values at cell revision $revision within\
    [format %.1f [expr {$margin * 1000}]] ps of the block's timing (setup and hold between zero slew and the other inputs at\
    [dict get $timing others] ns), delays with [format %.1f [expr {$allowance * 1000}]] ps more on the pessimistic side and\
    [format %.1f [expr {$delay_allowance * 1000}]] ps more on the optimistic side, largest difference [format %.2f [expr {$largest * 1000}]] ps\
    ($largest_at), interpolation bound [format %.2f [expr {$widest * 1000}]] ps; ports without arcs: $bare"
}

proc condition {timing field key} {
  if {![dict exists $timing $field $key]} {
    refuse "the block's timing gives no [string trimright $field s] for $key"
  }
  return [dict get $timing $field $key]
}

# Read the nets of a SPEF, its capacitance unit in pF and its total in that unit
proc spef_nets {path} {
  readable $path
  set channel [open $path r]
  set names [dict create]
  set nets {}
  set design ""
  set section ""
  set unit ""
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
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
      set factor [dict get {PF 1.0 FF 0.001 NF 1000.0} [string toupper $scale]]
      if {![string is double -strict $value]} {
        refuse "[file tail $path] has an unread capacitance unit: $line"
      }
      set unit [expr {$value * $factor}]
    } elseif {[regexp {^\*[A-Z_]+$} [string trim $line]]} {
      set section [string trim $line]
    }
  }
  close $channel
  set resolved [lmap id $nets {expr {[dict exists $names $id] ? [dict get $names $id] : [plain $id]}}]
  return [list $design $resolved $total $unit]
}

# Check a corner's parasitics against the netlist and the layout
proc check_spef {netlist top scale def} {
  readable $::view
  lassign [spef_nets $::view] design nets total unit
  if {$design ne $top} {
    fail "its design is '$design', not $top"
  }
  if {$unit eq ""} {
    fail "it has no capacitance unit"
  }
  if {abs($unit - $scale) > 1e-6} {
    fail "its capacitance unit is $unit pF, not the corner's $scale pF"
  }

  # Every net with a load, and as many nets as the layout routes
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
  set layout [read_def $def 1]
  if {[llength $nets] != [dict get $layout routed]} {
    fail "it has [llength $nets] nets where the layout routes [dict get $layout routed]"
  }
  pass "capacitance unit $unit pF, [llength $nets] nets as the layout routes, [format %.3f [expr {$total * $unit}]] pF in all;\
    [llength $absent] of [llength $all] netlist nets missing, each with one connection or none ([sample $unloaded])"
}

# Check that the constraints stand alone and reach every port
proc check_sdc {netlist top {readlog ""}} {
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
  set read ""
  if {$readlog ne ""} {
    set read "; [read_back $readlog]"
  }
  pass "clock on [join $clock_ports {, }], delays on [llength $inputs] inputs and [llength $outputs] outputs, case analysis on [expr {[llength $held] ? [join $held {, }] : {no port}}]$read"
}


# Judge the log of the constraints read back into the netlist
proc read_back {readlog} {
  set name [file tail $::view]
  set lines [split [slurp $readlog] "\n"]
  set start [lsearch -exact $lines "handoff: reading $name"]
  if {$start < 0} {
    set stop [lsearch -inline -glob $lines "handoff: FAIL *"]
    refuse "[file tail $readlog] shows no reading of $name[expr {$stop eq "" ? "" : " ([string range $stop 15 end])"}]"
  }
  set complaints {}
  set finished ""
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp "^handoff: read $name with (\\d+) clock" $line -> clocks]} {
      set finished $clocks
      break
    }
    if {[regexp {WARNING|ERROR|Error} $line]} {
      lappend complaints [string trim $line]
    }
  }
  if {[llength $complaints]} {
    fail "read back into the netlist, it gives [counted [llength $complaints] complaint]: [lindex $complaints 0]"
  }
  if {$finished eq ""} {
    fail "reading it back into the netlist stopped before its end"
  }
  return "read back into the netlist with $finished [expr {$finished == 1 ? {clock} : {clocks}}] and no complaint"
}

# Check the ECO scripts against the project's own
proc check_eco {netlist top source} {
  if {![file isdirectory $source]} {
    refuse "$source is no folder"
  }
  set own [lsort [lmap path [glob -nocomplain -directory $source -types f *.tcl *.py *.mk *.rst] {file tail $path}]]
  set copied [lsort [lmap path [glob -nocomplain -directory $::view -types f *] {file tail $path}]]
  set absent [missing $own $copied]
  if {[llength $absent]} {
    fail "[counted [llength $absent] script] of [file tail $source] [expr {[llength $absent] == 1 ? {is} : {are}}] missing ([sample $absent])"
  }
  set extra [missing $copied $own]
  if {[llength $extra]} {
    fail "[counted [llength $extra] file is] not the project's ([sample $extra])"
  }
  foreach name $own {
    if {[slurp [file join $::view $name]] ne [slurp [file join $source $name]]} {
      fail "$name differs from the project's"
    }
    set path [file join $::view $name]
    switch -- [file extension $name] {
      .tcl {
        if {![info complete [slurp $path]]} {
          fail "$name is not a complete Tcl script"
        }
      }
      .py {
        if {[catch {exec python3 -c "import ast, sys; ast.parse(open(sys.argv\[1\]).read())" $path} message]} {
          fail "$name does not parse: [lindex [split $message "\n"] end]"
        }
      }
    }
  }
  pass "[llength $own] scripts and notes as the project's ([join $own {, }]), Tcl complete and Python parsed"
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
if {$kind eq "eco" ? ![file isdirectory $view] : (![file isfile $view] || [file size $view] == 0)} {
  fail "it is missing or empty"
}
set netlist [read_netlist $netlist_path $top]
if {[catch {check_$kind $netlist $top {*}[lrange $argv 3 end]} message]} {
  refuse "the check stopped: [lindex [split $message "\n"] 0]"
}
