# Pin access of the abstract

# Read the layers and the abstract
read_lef $::env(PIN_ACCESS_TECH_LEF)
read_lef $::env(PIN_ACCESS_LEF)

# Find the block
set database [ord::get_db]
set tech [$database getTech]
set units [$tech getDbUnitsPerMicron]
set master [$database findMaster $::env(PIN_ACCESS_TOP)]
if {$master eq "NULL"} {
  puts "pin access: FAIL the abstract holds no macro $::env(PIN_ACCESS_TOP)"
  exit 2
}
set width [$master getWidth]
set height [$master getHeight]
puts "pin access: [file tail $::env(PIN_ACCESS_LEF)] holds $::env(PIN_ACCESS_TOP), [expr {$width / double($units)}] x [expr {$height / double($units)}] um"

# Make a die with the block in the middle
set margin [expr {round($::env(PIN_ACCESS_MARGIN) * $units)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set chip [odb::dbChip_create $database $tech]
set block [odb::dbBlock_create $chip trial]
$block setDefUnits $units
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set instance [odb::dbInst_create $block $master u_block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
puts "pin access: die [expr {$die_width / double($units)}] x [expr {$die_height / double($units)}] um, block at ([expr {$margin / double($units)}], [expr {$margin / double($units)}]) um"

# Give every signal pin a net to a top pin on the nearest die edge
# A top pin takes the block pin's layer and size and lies at the same height
# or column, so that the shortest route runs straight out from the block.
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set x1 [expr {[$box xMin] + $margin}]
  set y1 [expr {[$box yMin] + $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set distances [list \
    west [expr {[$box xMin]}] east [expr {$width - [$box xMax]}] \
    south [expr {[$box yMin]}] north [expr {$height - [$box yMax]}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  switch $edge {
    west {set top [list 0 $y1 [expr {$x2 - $x1}] $y2]}
    east {set top [list [expr {$die_width - ($x2 - $x1)}] $y1 $die_width $y2]}
    south {set top [list $x1 0 $x2 [expr {$y2 - $y1}]]}
    north {set top [list $x1 [expr {$die_height - ($y2 - $y1)}] $x2 $die_height]}
  }

  set net [odb::dbNet_create $block $name]
  $net setSigType [$mterm getSigType]
  [$instance findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$mterm getSigType]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$top
  $bpin setPlacementStatus FIRM
  lappend pins $name $edge
}
set pin_count [expr {[llength $pins] / 2}]
set edge_counts {}
foreach {name edge} $pins {
  dict incr edge_counts $edge
}
puts "pin access: $pin_count signal pins ([join [lmap {edge count} $edge_counts {string cat $count " " $edge}] {, }]), each with a net to a top pin"
if {$pin_count == 0} {
  puts "pin access: FAIL the abstract has no signal pin"
  exit 2
}

# Route
source [file join [file dirname [info script]] tracks.tcl]
set_routing_layers -signal $::env(PIN_ACCESS_LAYERS)
puts "pin access: routing on $::env(PIN_ACCESS_LAYERS)"
global_route -verbose
detailed_route -output_drc $::env(PIN_ACCESS_WORK)/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_def $::env(PIN_ACCESS_WORK)/trial.def

# Read the nets of every violation from the router's report
set report [open $::env(PIN_ACCESS_WORK)/drc.rpt]
set reported 0
set violating_nets {}
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: } $line]} {
    incr reported
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      dict set violating_nets [string range $source 4 end] 1
    }
  } elseif {![regexp {^\s+bbox = } $line]} {
    puts "pin access: FAIL cannot read line of the router's report: $line"
    exit 2
  }
}
close $report
if {$reported != $violations} {
  puts "pin access: FAIL the router counts $violations violations and its report lists $reported"
  exit 2
}

# Collect the shapes of a net's route, a via as one piece with all its layers
# The wire is decoded path by path, because the shape iterator is not in
# every build's Tcl interface. A segment takes its layer's width and ends half
# a width past its points, unless a point gives its own extension. Virtual
# wires and shorts carry no metal and add no piece.
proc route_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set layer NULL
  set metal 0
  set previous {}
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [odb::dbWireDecoder_getLayer $decoder]
      set metal 1
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set metal 0
    } elseif {!$metal} {
      continue
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set half [expr {[$layer getWidth] / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
        set extension $half
      } else {
        lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y extension
      }
      if {[llength $previous] > 0} {
        lassign $previous x0 y0 extension0
        if {$x0 == $x} {
          set ends [lsort -integer -index 0 [list [list $y0 $extension0] [list $y $extension]]]
          lassign $ends low high
          lappend pieces [list [list [$layer getName] [expr {$x - $half}] [expr {[lindex $low 0] - [lindex $low 1]}] \
            [expr {$x + $half}] [expr {[lindex $high 0] + [lindex $high 1]}]]]
        } else {
          set ends [lsort -integer -index 0 [list [list $x0 $extension0] [list $x $extension]]]
          lassign $ends low high
          lappend pieces [list [list [$layer getName] [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$y - $half}] \
            [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y + $half}]]]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [odb::dbWireDecoder_getVia $decoder]
      } else {
        set via [odb::dbWireDecoder_getTechVia $decoder]
      }
      lassign $previous x y
      set piece {}
      foreach box [$via getBoxes] {
        lappend piece [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend pieces $piece
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set previous [list $x $y [expr {[$layer getWidth] / 2}]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [odb::dbWireDecoder_getRect $decoder] x1 y1 x2 y2
      lassign $previous x y
      lappend pieces [list [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $pieces
}

# Tell whether two pieces touch on a layer
proc pieces_touch {first second} {
  foreach a $first {
    foreach b $second {
      lassign $a layer ax1 ay1 ax2 ay2
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Follow each route from the block pin and see whether it reaches the top pin
# Shapes connect where they touch on one layer, so a route that stops short
# of either pin, or a net without a route, counts as not reached. So does a
# net with a violation, because a short through the obstruction also connects.
set x [lindex [$instance getLocation] 0]
set y [lindex [$instance getLocation] 1]
set unreached {}
foreach {name edge} $pins {
  set net [$block findNet $name]
  set block_pin {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend block_pin [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  set top_pin {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend top_pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set pieces [linsert [route_pieces $net] 0 $block_pin $top_pin]
  set reached [dict create 0 1]
  set queue {0}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set index 0} {$index < [llength $pieces]} {incr index} {
      if {![dict exists $reached $index] && [pieces_touch [lindex $pieces $current] [lindex $pieces $index]]} {
        dict set reached $index 1
        lappend queue $index
      }
    }
  }
  if {![dict exists $reached 1] || [dict exists $violating_nets $name]} {
    lappend unreached $name
  }
}

# Report
set reached_count [expr {$pin_count - [llength $unreached]}]
puts "pin access: $reached_count of $pin_count signal pins reached, $violations router violations"
if {[llength $unreached] > 0} {
  puts "pin access: not reached: [join $unreached { }]"
}
if {[llength $unreached] > 0 || $violations != 0} {
  puts "pin access: FAIL [file tail $::env(PIN_ACCESS_LEF)]"
  exit 1
}
puts "pin access: PASS [file tail $::env(PIN_ACCESS_LEF)]"
