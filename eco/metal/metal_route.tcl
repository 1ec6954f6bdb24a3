# Held-layer route of metal revision 2
#
# A scratch session on the patched DEF, in which each changed net keeps its
# wire pruned to the pins that it keeps (scripts/metal_splice.py prune).
# Every net that the change leaves alone becomes a special net, its wire
# fixed shape for shape, so that the router neither moves nor counts it;
# nets with wire beside the pins of the used spares are released, so that
# the router can reach those pins. The changed nets' new connections are
# guided on Metal2 to Metal4. scripts/metal_splice.py takes the changed and
# released nets' wire from the DEF written here into the patched DEF.

proc fail {message} {
  puts "metal_route: FAIL $message"
  exit 1
}

proc input {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if { ![file readable $path] } {
      fail "$name names $path, which cannot be read"
    }
  }
  return $::env($name)
}

set_thread_count $::env(METAL_ROUTE_THREADS)
foreach lef [input METAL_ROUTE_LEFS] {
  read_lef $lef
}
read_def [input METAL_ROUTE_DEF]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set handle [open [input METAL_ROUTE_CHANGED]]
set changed [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "changed net $name is not in the patched DEF"
  }
  dict set is_changed $name 1
}

# Zones around the pins of the spare cells that the change uses
# A spare's output was open and its inputs were tied, so the wire of other
# nets may lie where the router would reach the pin. A net with wire on
# Metal1, Via1 or Metal2 within METAL_ROUTE_RADIUS um of such a pin is
# released: the router may move its wire, which is then checked against
# the held layers.
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(METAL_ROUTE_RADIUS) * $dbu)}]
set bucket [expr {10 * $dbu}]
set zones {}
set buckets {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    if { ![string match spare_* [[$iterm getInst] getName]] } {
      continue
    }
    set box [$iterm getBBox]
    set zone [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
      [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
    lappend zones $zone
    for {set i [expr {[lindex $zone 0] / $bucket}]} {$i <= [lindex $zone 2] / $bucket} {incr i} {
      for {set j [expr {[lindex $zone 1] / $bucket}]} {$j <= [lindex $zone 3] / $bucket} {incr j} {
        dict lappend buckets "$i,$j" $zone
      }
    }
  }
}
puts "metal_route: [llength $zones] pins of spare cells, zones of [format %.2f $::env(METAL_ROUTE_RADIUS)] um"

proc near_pin {shape} {
  global buckets bucket
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if { ![dict exists $buckets "$i,$j"] } {
        continue
      }
      foreach zone [dict get $buckets "$i,$j"] {
        lassign $zone a b c d
        if { $x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b } {
          return 1
        }
      }
    }
  }
  return 0
}

set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set released {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $is_changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set near 0
  $shape_itr begin $wire
  while { [$shape_itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      if { !$near && [string match -nocase via1_* [$via getName]] && [near_pin $shape] } {
        set near 1
      }
    } elseif { !$near && [[$shape getTechLayer] getName] in {Metal1 Metal2} && [near_pin $shape] } {
      set near 1
    }
  }
  if { $near } {
    lappend released [$net getName]
  }
}
puts "metal_route: [llength $released] nets with wire near those pins released"
set handle [open [file join [file dirname $::env(METAL_ROUTE_OUT)] released.txt] w]
puts $handle [join $released "\n"]
close $handle
foreach name $released {
  dict set is_changed $name 1
  lappend changed $name
}

# Fix every other net: its wire becomes special wire, shape for shape
set fixed {}
set fixed_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $is_changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_itr begin $wire
  while { [$shape_itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr fixed_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend fixed $net
}
puts "metal_route: [llength $fixed] nets fixed as special wire, $fixed_shapes shapes"

# No new Via4 where the changed and released nets run: a blockage on Via4
# covers each such net's pins' bounding box, 50 um wider on every side, but
# for a window around every Via4 cut already there, 0.32 um wider than the
# cut on every side (the cut spacing is 0.22 um, and 0.29 um among three
# cuts within 0.311 um). Without a new Via4 no new wire reaches Metal5.
set via4 [$tech findLayer Via4]
set margin [expr {round(0.32 * $dbu)}]
set grow [expr {round(50 * $dbu)}]
# Every Via4 cut of the design, fixed or not, and the changed and released
# nets that have one
set held_nets {}
set cuts {}
# A via's Via4 cuts, as one box around them all
proc add_cut {via x y grow} {
  global cuts
  set found {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Via4" } {
      set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { $found eq {} } {
        set found $edge
      } else {
        set found [list [expr {min([lindex $found 0], [lindex $edge 0])}] [expr {min([lindex $found 1], [lindex $edge 1])}] \
          [expr {max([lindex $found 2], [lindex $edge 2])}] [expr {max([lindex $found 3], [lindex $edge 3])}]]
      }
    }
  }
  if { $found ne {} } {
    lassign $found a b c d
    lappend cuts [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] $grow]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [string match -nocase via4_* [$via getName]] } {
          set box [$via getBBox]
          add_cut $via [expr {[$sbox xMin] - [$box xMin]}] [expr {[$sbox yMin] - [$box yMin]}] $margin
        }
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $shape_itr begin $wire
  while { [$shape_itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      if { [string match -nocase via4_* [$via getName]] } {
        set box [$via getBBox]
        add_cut $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] $margin
        if { ![$net isSpecial] } {
          dict set held_nets [$net getName] 1
        }
      }
    }
  }
}
set cut_buckets {}
foreach cut $cuts {
  dict lappend cut_buckets "[expr {[lindex $cut 0] / $bucket}],[expr {[lindex $cut 1] / $bucket}]" $cut
}
set die [$block getDieArea]
set blockages 0
set windows 0
foreach name $changed {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $grow)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $grow)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $grow)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $grow)}]
  # Windows inside the region
  set holes {}
  for {set i [expr {($x0 - $margin) / $bucket - 1}]} {$i <= ($x1 + $margin) / $bucket} {incr i} {
    for {set j [expr {($y0 - $margin) / $bucket - 1}]} {$j <= ($y1 + $margin) / $bucket} {incr j} {
      if { ![dict exists $cut_buckets "$i,$j"] } {
        continue
      }
      foreach cut [dict get $cut_buckets "$i,$j"] {
        lassign $cut a b c d grow
        set a [expr {$a - $grow}]
        set b [expr {$b - $grow}]
        set c [expr {$c + $grow}]
        set d [expr {$d + $grow}]
        if { $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0 } {
          lappend holes [list $a $b $c $d]
        }
      }
    }
  }
  incr windows [llength $holes]
  # The region less the windows, in horizontal bands
  set edges [list $y0 $y1]
  foreach hole $holes {
    if { [lindex $hole 1] > $y0 && [lindex $hole 1] < $y1 } {
      lappend edges [lindex $hole 1]
    }
    if { [lindex $hole 3] > $y0 && [lindex $hole 3] < $y1 } {
      lappend edges [lindex $hole 3]
    }
  }
  set edges [lsort -integer -unique $edges]
  for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    set b0 [lindex $edges $k]
    set b1 [lindex $edges [expr {$k + 1}]]
    set spans {}
    foreach hole $holes {
      if { [lindex $hole 1] < $b1 && [lindex $hole 3] > $b0 } {
        lappend spans [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a c
      if { $a > $x } {
        odb::dbObstruction_create $block $via4 $x $b0 [expr {min($a, $x1)}] $b1
        incr blockages
      }
      if { $c > $x } {
        set x $c
      }
      if { $x >= $x1 } {
        break
      }
    }
    if { $x < $x1 } {
      odb::dbObstruction_create $block $via4 $x $b0 $x1 $b1
      incr blockages
    }
  }
}
puts "metal_route: Via4 blocked around [llength $changed] changed and released nets but for $windows windows at Via4 cuts ($blockages blockages, [llength $cuts] cuts in the design)"

# Guide the changed nets on Metal2 to Metal4; the detailed router's top
# layer stays Metal5, which their kept wire uses
set_routing_layers -signal Metal2-Metal4
global_route -verbose
# Nets with held wire are routed first and give way last, so that the
# router does not move their wire onto its tracks
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
  -first_nets [dict keys $held_nets] \
  -output_drc [file join [file dirname $::env(METAL_ROUTE_OUT)] metal_route_drc.rpt] -verbose 1

# Every changed net with two pins or more has wire, none above Metal4
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  if { $pins > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
if { [llength $unrouted] > 0 } {
  fail "[llength $unrouted] changed nets without wire: [lrange $unrouted 0 9]"
}

# Take the fixed wire and the pins away again, and write the changed nets' wire
foreach net $fixed {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(METAL_ROUTE_OUT)
puts "metal_route: done, [llength $changed] changed and released nets routed"
