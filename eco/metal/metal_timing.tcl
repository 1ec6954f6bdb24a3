# Slack of metal revision 2's new paths

proc fail {message} {
  puts "metal_timing: FAIL $message"
  exit 1
}

foreach name {METAL_TIMING_ODB METAL_TIMING_SDC METAL_TIMING_SPEF_SLOW METAL_TIMING_SPEF_FAST METAL_TIMING_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}

# Read the ECO's database with its extracted wires at both corners
read_db $::env(METAL_TIMING_ODB)
define_corners slow fast
foreach lib $::env(METAL_TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(METAL_TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef -corner slow $::env(METAL_TIMING_SPEF_SLOW)
read_spef -corner fast $::env(METAL_TIMING_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(METAL_TIMING_SDC)
set_propagated_clock [all_clocks]

# Find the new nets
set nets [get_nets eco_metal_*]
if { [llength $nets] == 0 } {
  fail "the database holds no net of the change"
}
puts "metal_timing: [llength $nets] new nets"

# Report the worst path through each new net, setup at slow and hold at fast
set handle [open $::env(METAL_TIMING_OUT) w]
puts $handle "net,setup_slow_ns,hold_fast_ns"
set worst_setup 1e30
set worst_hold 1e30
foreach net $nets {
  set name [get_full_name $net]
  set setup [get_property [lindex [find_timing_paths -through $net -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $net -path_delay min -corner fast] 0] slack]
  if { ![string is double -strict $setup] || ![string is double -strict $hold] } {
    fail "no timed path through $name"
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $handle [format "%s,%.3f,%.3f" $name $setup $hold]
}
close $handle
puts [format "metal_timing: worst setup through the new nets %.3f ns at slow, worst hold %.3f ns at fast" $worst_setup $worst_hold]
report_checks -through $nets -path_delay max -corner slow -fields {cap slew fanout} -digits 3
report_checks -through $nets -path_delay min -corner fast -digits 3
puts [format "metal_timing: whole design setup %.3f ns at slow, hold %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
