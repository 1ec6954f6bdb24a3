# Timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints again with the tree built
# The port budgets then count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Late rise arrival of the clock at a pin, at the slow corner
proc clock_arrival { pin_name } {
  with_output_to_variable text { report_arrival -scene slow [get_pins $pin_name] }
  if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    return ""
  }
  return $late
}

# Driver of a net, as an instance terminal, or NULL at a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock nets above a gate, nearest first, with their polarity
# Each entry is the net, its driver instance and whether the clock is
# inverted there against the net at the gate.
proc clock_ancestors { gate } {
  set found {}
  set inverted 0
  set net [[$gate findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend found [list $net $inst $inverted]
    if { [string match *inv* [[$inst getMaster] getName]] } {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return $found
}

# Pick the clock net of the gate's own polarity whose arrival is nearest a target
proc pick_tap { gate target } {
  set best ""
  set best_gap 1e9
  foreach entry [clock_ancestors $gate] {
    lassign $entry net inst inverted
    if { $inverted } {
      continue
    }
    set output [net_driver $net]
    set arrival [clock_arrival "[$inst getName]/[[$output getMTerm] getName]"]
    if { $arrival eq "" } {
      continue
    }
    if { abs($arrival - $target) < $best_gap } {
      set best_gap [expr {abs($arrival - $target)}]
      set best [list $net $inst $arrival]
    }
  }
  if { $best eq "" } {
    utl::error FLW 602 "No clock net above [$gate getName] has a known arrival."
  }
  return $best
}

# Clock the SRAMs early
# Each SRAM group gets its own copy of its clock gate, with the same enable
# and test enable, fed from the tree nearer the root, so that the SRAM clock
# pins lead the registers around them by SRAM_CLOCK_LEAD. The hold time of
# the SRAM inputs is then met without delay cells. The copy keeps the SRAMs
# gated exactly as before. A buffer beside each SRAM drives its clock pin.
set lead $::env(SRAM_CLOCK_LEAD)
set register_latency [mean_clock_arrival clk slow]
set branch_delay 0.55
set groups {}
foreach {name net_name} $::sram_clock_nets {
  dict lappend groups $net_name $name
}
set sram_gates {}
dict for {net_name srams} $groups {
  set net [$block findNet $net_name]
  set gate [[net_driver $net] getInst]
  set gate_name [$gate getName]
  set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_sram"]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set sram_clock [odb::dbNet_create $block "${net_name}_sram"]
  $sram_clock setSigType CLOCK
  [$copy findITerm GCLK] connect $sram_clock
  foreach name $srams {
    [[$block findInst $name] findITerm A_CLK] connect $sram_clock
  }

  # Buffer each SRAM clock pin beside the pin, and the copy's output beside it
  foreach name $srams {
    set box [[[$block findInst $name] findITerm A_CLK] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
      -location [list $x $y] -buffer_name "${name}_clock_buffer" -net_name "${name}_clock"
  }

  # Feed the copy from the tree net of the right arrival
  set tap [pick_tap $gate [expr {$register_latency - $lead - $branch_delay}]]
  lassign $tap tap_net tap_inst tap_arrival
  [$copy findITerm CLK] connect $tap_net
  $copy setLocation {*}[$tap_inst getLocation]
  $copy setPlacementStatus PLACED
  set root_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net ${net_name}_sram -location [lmap value [$tap_inst getLocation] {
    expr {double($value) / $dbu}
  }] -buffer_name "${gate_name}_sram_buffer" -net_name "${net_name}_sram_root"]
  lappend sram_gates $copy $gate $srams $root_buffer
}
estimate_parasitics -placement

# Move each copy once to the tap that the measured branch delay asks for
foreach {copy gate srams root_buffer} $sram_gates {
  set copy_arrival [clock_arrival "[$copy getName]/CLK"]
  set sram_arrival 0.0
  foreach name $srams {
    set sram_arrival [expr {$sram_arrival + [clock_arrival $name/A_CLK] / [llength $srams]}]
  }
  set measured [expr {$sram_arrival - $copy_arrival}]
  lassign [pick_tap $gate [expr {$register_latency - $lead - $measured}]] tap_net tap_inst tap_arrival
  [$copy findITerm CLK] disconnect
  [$copy findITerm CLK] connect $tap_net
  $copy setLocation {*}[$tap_inst getLocation]
  [$block findInst [get_full_name $root_buffer]] setLocation {*}[$tap_inst getLocation]
}
estimate_parasitics -placement

# Report the lead of every SRAM clock pin
puts [format "SRAM clocks: register latency %.3f ns at the slow corner" $register_latency]
foreach {copy gate srams root_buffer} $sram_gates {
  foreach name $srams {
    set arrival [clock_arrival $name/A_CLK]
    puts [format "SRAM clocks: %-18s %.3f ns, %.3f ns ahead, from %s" $name $arrival \
      [expr {$register_latency - $arrival}] [[[$copy findITerm CLK] getNet] getName]]
  }
}

# Keep the early branches as built
foreach {copy gate srams root_buffer} $sram_gates {
  set_dont_touch [get_cells [$copy getName]]
}
set_dont_touch [get_cells *_sram_buffer*]
set_dont_touch [get_cells *_clock_buffer*]

# Repair setup and hold, then legalize
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement

# Report the tree and the repair
source [file join [file dirname [info script]] cts_report.tcl]
