# Spare clocks kept after the tree

set block [ord::get_db_block]
set clocked 0
set nets {}
set loose {}

# Check that the tree reached each spare clock gate and flip-flop
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" && $net eq "NULL" } {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $loose] > 0 } {
  utl::error FLW 611 "[llength $loose] spare clock pins are unconnected after the tree, first [lindex $loose 0]."
}

# Keep the gates, the flip-flops and the gated clock between them
# The gate's clock input stays on its leaf net, which belongs to the tree.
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
