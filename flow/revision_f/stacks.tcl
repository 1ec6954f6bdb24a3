# Rail stack thinning

# Read the settings
# Every Metal1 rail piece keeps the stacks at the first and the last strap
# of its net that it crosses. Between them it keeps strap j when
# (j + rail) mod GRID_STACK_STRIDE is 0, where j counts the net's straps
# from the west and rail counts the net's rails from the lowest row, so the
# kept stacks step one strap east from each rail of a net to the next.
set stride $::env(GRID_STACK_STRIDE)
set columns $::env(GRID_STACK_COLUMNS)
if { ![string is integer -strict $stride] || $stride < 1 } {
  utl::error FLW 305 "GRID_STACK_STRIDE is '$stride'; it must be a whole number of straps, 1 or more."
}
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Find the lowest row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_y ""
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if { $row_y eq "" || $y < $row_y } {
    set row_y $y
    set row_height [[$row getSite] getHeight]
  }
}

set summary {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 306 "The block has no supply net $net_name."
  }

  # Sort the net's shapes
  # Vias are filed by the y of their origin, because the generator puts
  # every level of a rail's stack on one point at the rail's centre line.
  # A stack of one or two cuts also holds the generator's minimum-area
  # patches on Metal2 to Metal4, centred on that point, which go with it.
  set rails {}
  set straps {}
  set vias [dict create]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getBlockVia]
        }
        lassign [$shape getViaXY] x y
        dict lappend vias $y [list $x [[$via getBottomLayer] getName] $shape]
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { [$shape getWireShapeType] eq "DRCFILL" && $layer in {Metal2 Metal3 Metal4 Metal5} } {
        dict lappend vias [expr {([$shape yMin] + [$shape yMax]) / 2}] \
          [list [expr {([$shape xMin] + [$shape xMax]) / 2}] patch $shape]
      } elseif { $layer eq "Metal1" && [$shape dx] > [$shape dy] } {
        lappend rails [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
      } elseif { $layer eq "TopMetal1" && [$shape dy] > [$shape dx] } {
        lappend straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
  set strap_x [lsort -integer -unique [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}]]
  if { [llength $rails] == 0 || [llength $straps] == 0 } {
    utl::error FLW 306 "$net_name has [llength $rails] Metal1 rails and [llength $straps] TopMetal1 straps."
  }

  # Join touching rail shapes into pieces
  set pieces {}
  foreach rail [lsort -index 0 -integer [lsort -index 2 -integer $rails]] {
    lassign $rail y_low y_high x_west x_east
    lassign [lindex $pieces end] last_low last_high last_west last_east
    if { [llength $pieces] > 0 && $last_low == $y_low && $last_high == $y_high && $x_west <= $last_east } {
      lset pieces end 3 [expr {max($last_east, $x_east)}]
    } else {
      lappend pieces $rail
    }
  }

  # Choose the stacks to keep on each piece
  set before 0
  set after 0
  set fewest ""
  set removed {}
  foreach piece $pieces {
    lassign $piece y_low y_high x_west x_east
    set y [expr {($y_low + $y_high) / 2}]
    set rail [expr {round(double($y - $row_y) / $row_height) / 2}]
    set where [format "%s rail at y = %.2f um from x = %.2f to %.2f um" $net_name \
      [expr {double($y) / $dbu}] [expr {double($x_west) / $dbu}] [expr {double($x_east) / $dbu}]]

    # List the straps that the piece crosses
    set crossed {}
    foreach strap [lsort -index 0 -integer $straps] {
      lassign $strap west east low high
      if { $west < $x_east && $east > $x_west && $low <= $y_low && $high >= $y_high } {
        lappend crossed [list [lsearch -exact $strap_x [expr {($west + $east) / 2}]] \
          [expr {max($west, $x_west)}] [expr {min($east, $x_east)}]]
      }
    }
    if { [llength $crossed] == 0 } {
      utl::error FLW 307 "The $where crosses no TopMetal1 strap of its net."
    }

    # Find each crossing's stack and keep it or mark it
    set kept 0
    set on_rail [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]
    foreach crossing $crossed {
      lassign $crossing index west east
      set levels {}
      set shapes {}
      foreach via $on_rail {
        lassign $via x layer shape
        if { $x >= $west && $x <= $east } {
          if { $layer ne "patch" } {
            lappend levels $layer
          }
          lappend shapes $shape
        }
      }
      set end [expr {$crossing eq [lindex $crossed 0] || $crossing eq [lindex $crossed end]}]
      if { [lsort -unique $levels] ne $stack_layers } {
        if { $end } {
          utl::error FLW 307 [format "The %s has no full stack at its end strap x = %.2f um (vias above: %s)." \
            $where [expr {double([lindex $strap_x $index]) / $dbu}] [expr {[llength $levels] ? [lsort -unique $levels] : "none"}]]
        }
        continue
      }
      incr before
      if { $end || ($index + $rail) % $stride == 0 } {
        incr kept
      } else {
        lappend removed {*}$shapes
      }
    }
    incr after $kept
    if { $fewest eq "" || $kept < $fewest } {
      set fewest $kept
    }
  }

  # Remove every level of the stacks not kept
  foreach shape $removed {
    odb::dbSBox_destroy $shape
  }
  lappend summary [format "Stacks: %s %d rail pieces, %d stacks before, %d after, at least %d on a piece" \
    $net_name [llength $pieces] $before $after $fewest]
}

# Report the thinning
foreach line $summary {
  puts $line
}
puts "Stacks: one in $stride straps kept between the end stacks, GRID_STACK_COLUMNS $columns"

# Check the thinned grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
