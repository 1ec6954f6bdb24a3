# Supply connection check

# Count the grid's vias on each macro supply pin
# The grid checker sees VDD! and VDDARRAY! as one net, so each pin is
# checked on its own. A pin without a via stops the flow.
set block [ord::get_db_block]
set vias {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getBlockVia]
      }
      if { [[$via getBottomLayer] getName] eq "Metal4" } {
        lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set height [$master getHeight]
  set near {}
  foreach via $vias {
    lassign $via vx_low vy_low vx_high vy_high
    if { $vx_low < [$box xMax] && $vx_high > [$box xMin] && $vy_low < [$box yMax] && $vy_high > [$box yMin] } {
      lappend near $via
    }
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if { [[$pin_box getTechLayer] getName] ne "Metal4" } {
          continue
        }
        set x_low [expr {[$box xMin] + [$pin_box xMin]}]
        set x_high [expr {[$box xMin] + [$pin_box xMax]}]
        if { [$inst getOrient] eq "MX" } {
          set y_low [expr {[$box yMin] + $height - [$pin_box yMax]}]
          set y_high [expr {[$box yMin] + $height - [$pin_box yMin]}]
        } else {
          set y_low [expr {[$box yMin] + [$pin_box yMin]}]
          set y_high [expr {[$box yMin] + [$pin_box yMax]}]
        }
        foreach via $near {
          lassign $via vx_low vy_low vx_high vy_high
          if { $vx_low < $x_high && $vx_high > $x_low && $vy_low < $y_high && $vy_high > $y_low } {
            incr count
          }
        }
      }
    }
    puts [format "Macro supply %-18s %-10s %5d vias" [$inst getName] [$mterm getName] $count]
    if { $count == 0 } {
      incr missing
    }
  }
}
if { $missing > 0 } {
  utl::error FLW 302 "$missing macro supply pins have no via from the grid."
}

# Check that every cell and macro reaches the supply pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
