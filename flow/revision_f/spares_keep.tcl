# Spare clocks joined and kept after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [[$block findBTerm clk] getNet]
set leaf_limit $::env(SPARE_TIE_FANOUT)

# Walk a net up the tree to clk, through buffers, inverters and clock gates
# Returns the inversions on the way, or -1 for a net behind any other cell.
proc inversions {net clock} {
  set count 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net eq $clock } {
      return $count
    }
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" } {
      return -1
    }
    set master [[$source getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr count
      set net [[$source findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$source findITerm A] getNet]
    } else {
      return -1
    }
    if { $net eq "NULL" } {
      return -1
    }
  }
  return -1
}

# Join each spare clock gate to the nearest net of the tree with room
# With SPARE_CLOCK_JOIN = near, any net of clk's tree will do, behind the
# units' clock gates too, where nearly every leaf lies. Only nets reached
# through an even count of inverters give the spare flip-flops clk's
# rising edge.
if { $::env(SPARE_CLOCK_JOIN) eq "near" } {
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || $net eq $clock } {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr sinks
      }
    }
    if { $sinks == 0 || $sinks >= $leaf_limit } {
      continue
    }
    set inverted [inversions $net $clock]
    if { $inverted < 0 || $inverted % 2 != 0 } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend leaves [list $net $sinks $points]
  }
  puts "spares: [llength $leaves] nets of clk's tree with fewer than $leaf_limit sinks"

  set joined 0
  set farthest 0
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm GCLK] eq "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set least 1e30
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net sinks points
      if { $sinks >= $leaf_limit } {
        continue
      }
      foreach point $points {
        set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if { $gap < $least } {
          set least $gap
          set best $index
        }
      }
    }
    if { $best < 0 } {
      utl::error FLW 613 "No net of clk's tree has room for [$inst getName]."
    }
    lassign [lindex $leaves $best] net sinks points
    [$inst findITerm CLK] connect $net
    lset leaves $best [list $net [expr {$sinks + 1}] [concat $points [list [list $x $y]]]]
    set farthest [expr {max($farthest, $least)}]
    incr joined
  }
  puts [format "spares: %d clock gates joined to the tree of clk, the farthest %.1f um from a pin of its net" $joined \
    [expr {$farthest / double($dbu)}]]
}

# Check that every spare clock pin is connected
set loose {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL" } {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 611 "[llength $loose] spare clock pins are unconnected after the tree, first [lindex $loose 0]."
}

# Keep the gates, the flip-flops and the gated clock between them
# The gate's clock input stays on its leaf net, which belongs to the tree.
set clocked 0
set nets {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set gate [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || ($gate && [[$iterm getMTerm] getName] eq "CLK") } {
      continue
    }
    if { [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  $inst setDoNotTouch 1
  incr clocked
}
if { $clocked == 0 } {
  utl::error FLW 612 "No spare clock gate or flip-flop found after the tree."
}
foreach net $nets {
  $net setDoNotTouch 1
}
puts "spares: $clocked clock gates and flip-flops and [llength $nets] of their nets kept after the clock tree"
