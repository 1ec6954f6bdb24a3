# Scan flop swap

# Swap every flop for its mux-D scan twin
# The scan commands crash once the grid is built, so the swap is made by
# hand here. A flop whose inverted output is used keeps it on the scan flop
# that has one. The reset synchronizer, found by its instance or output
# net name, stays as it is.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_inverted_master [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

set swapped 0
set inverted 0
set excluded 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $plain_flops } {
    continue
  }
  set name [$inst getName]
  set output [[$inst findITerm Q] getNet]
  set output_name [expr {$output eq "NULL" ? "" : [$output getName]}]
  if { [regexp "^$::env(SCAN_EXCLUDE)" $name] || [regexp "^$::env(SCAN_EXCLUDE)" $output_name] } {
    incr excluded
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set master $scan_master
  if { [dict exists $connections Q_N] } {
    set master $scan_inverted_master
    incr inverted
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # Hold the scan input on the flop's own output until the chains are stitched
  if { [dict exists $connections Q] } {
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
  }
  incr swapped
}
puts "Scan swap: $swapped flops swapped ($inverted with an inverted output), $excluded left out"

# Check the constraints on the swapped netlist
# Reading the constraints again restores any that named a swapped flop.
source [file join [file dirname [info script]] checks.tcl]
check_constraint_objects $::env(FLOW_SDC)
check_endpoints_constrained
