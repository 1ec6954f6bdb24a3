# Slack of every endpoint at one corner

proc fail {message} {
  puts "slack: FAIL $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      fail "$name names $path, which cannot be read"
    }
  }
  return $::env($name)
}

proc value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set check [value SLACK_CHECK]
if {$check ni {setup hold}} {
  fail "SLACK_CHECK is $check, not setup or hold"
}
set corner [value SLACK_CORNER]
if {[info exists ::env(SLACK_THREADS)]} {
  set_thread_count $::env(SLACK_THREADS)
}

# Read the database and the corner's cells
read_db [input SLACK_DB]
set block [ord::get_db_block]
define_corners $corner
foreach library [input SLACK_LIBS] {
  read_liberty -corner $corner $library
}

# Take the wires from extraction or from the flow's estimate
# The estimate is the one of the flow's global route stage: the platform's
# layer RC on the stored global routes. Either is in place before the
# constraints, because the port budgets count from the clock arrivals.
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  read_spef -corner $corner [input SLACK_SPEF]
  set source "extracted [file tail $::env(SLACK_SPEF)]"
} else {
  source [input SLACK_RC]
  estimate_parasitics -global_routing
  set source "estimated on global routes"
}
set ::clock_tree_built 1
foreach sdc [input SLACK_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "slack: [file tail $::env(SLACK_DB)], $corner corner, $check, wires $source"

# Refuse parasitics that do not fit the database
# Every driver of a routed net must find its net in the file. A net that
# the file lacks would be timed without wire.
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  worst_slack -max
  set routed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }
  if {$routed == 0} {
    fail "[file tail $::env(SLACK_DB)] holds no routed wire"
  }
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no parasitic annotation count in: $text"
  }
  puts "slack: $missing drivers without parasitics ($unrouted nets without wires), $partial in part"
  if {$partial > 0 || $missing > $unrouted} {
    fail "[file tail $::env(SLACK_SPEF)] does not fit [file tail $::env(SLACK_DB)]"
  }
}

# Write the slack of each constrained endpoint
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set out [value SLACK_OUT]
set handle [open $out.part w]
puts $handle "endpoint,slack_ns"
set count 0
set worst 1e30
foreach pin [sta::endpoints] {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $handle "[get_full_name $pin],$slack"
  incr count
  if {$slack < $worst} {
    set worst $slack
  }
}
close $handle
if {$count == 0} {
  fail "no constrained endpoint"
}
file rename -force $out.part $out
puts [format "slack: %d endpoints, worst %.4f ns" $count $worst]
