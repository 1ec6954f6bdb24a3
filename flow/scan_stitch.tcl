# Scan chain stitching

# Collect the scan flops at their first placement
set block [ord::get_db_block]
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 501 "Only $total scan flops for $chains chains."
}

# Tell whether a flop captures a macro's output
proc captures_macro { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# Tell whether a flop's output has a load other than a scan input
proc has_load { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" } {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Remove a net without loads, the cells that drive nothing else, and so on back
# Nets are passed on by name, since one can go with an earlier branch.
proc remove_unloaded { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      return
    }
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net } {
        return
      }
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        lappend inputs [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $block $input
  }
}

# Cut the flops into horizontal bands of equal count, one a chain
# Each chain then snakes west to east through columns of its band, so it
# starts near the scan inputs on the west edge and ends near the outputs.
set column [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set test_mode_net [[$block findBTerm test_mode] getNet]
if { $test_mode_net eq "NULL" } {
  utl::error FLW 503 "test_mode has no net to gate the scan outputs."
}
set flops [lsort -integer -index 2 -decreasing $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend band [list $inst $index $key]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $band]] {
    lappend order [lindex $flop 0]
  }

  # End the chain on a flop that has a load of its own
  # A memory's read capture register is passed over too. It holds the
  # macro's output, which is unknown in simulation until the first read, and
  # would show on scan_out in functional mode.
  set end [expr {[llength $order] - 1}]
  while { $end >= 0 && (![has_load [lindex $order $end]] || [captures_macro [lindex $order $end]]) } {
    incr end -1
  }
  if { $end < 0 } {
    utl::error FLW 502 "Chain $chain has no flop with a load of its own."
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Connect the chain from its input port through every flop
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Drive the output port from the last flop through a gate and a buffer
  # The port was tied low until now, through a buffer from synthesis and a
  # tie cell that the floorplan gave that buffer alone. The port gets a net
  # of its own, and the buffer and its tie are removed with the old net.
  # The AND with test_mode holds the port low in functional mode, so that the
  # last flop's asynchronous reset does not reach it on an untimed path.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $out_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  # Keep both cells as they are where the flow asks for it, since the repair
  # of the frozen database's and revision C's flows remapped the gate with the
  # buffer into gates that the chain checks do not follow. The later flows
  # keep port buffers of their own, which a held cell would refuse.
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}[[lindex $order end] getLocation]
    $inst setPlacementStatus PLACED
    if { [info exists ::env(SCAN_OUTPUTS_KEEP)] && $::env(SCAN_OUTPUTS_KEEP) } {
      $inst setDoNotTouch 1
    }
  }
  if { $tie_net ne "NULL" } {
    remove_unloaded $block [$tie_net getName]
  }
  lappend lengths [llength $order]
}
puts "Scan chains: $chains chains of $lengths flops"

# Check the constraints and ties with the chains in place
source [file join [file dirname [info script]] checks.tcl]
check_endpoints_constrained
check_tie_loads
