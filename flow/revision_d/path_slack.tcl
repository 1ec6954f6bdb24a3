# Setup or hold slack of every endpoint with its startpoint

proc fail {message} {
  puts "path slack: FAIL $message"
  exit 1
}

foreach name {PATH_SLACK_DB PATH_SLACK_LIBS PATH_SLACK_SDC PATH_SLACK_RC PATH_SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set check [expr {[info exists ::env(PATH_SLACK_CHECK)] ? $::env(PATH_SLACK_CHECK) : "setup"}]
if {$check ni {setup hold}} {
  fail "PATH_SLACK_CHECK is $check, not setup or hold"
}
set corner [expr {$check eq "setup" ? "slow" : "fast"}]
if {[info exists ::env(PATH_SLACK_THREADS)]} {
  set_thread_count $::env(PATH_SLACK_THREADS)
}

# Read the slow corner for setup or the fast one for hold, and the database
define_corners $corner
foreach library $::env(PATH_SLACK_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(PATH_SLACK_DB)

# Estimate the wires as placement does, then read the constraints
# A database with a clock tree is timed with propagated clocks, so that the
# port budgets count from the tree's mean arrival.
source $::env(PATH_SLACK_RC)
estimate_parasitics -placement
set tree [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set ::clock_tree_built $tree
foreach sdc $::env(PATH_SLACK_SDC) {
  read_sdc $sdc
}
puts "path slack: [file tail $::env(PATH_SLACK_DB)], $check at the $corner corner, clock tree [expr {$tree ? "propagated" : "ideal"}]"

# Write each endpoint's worst path
# Paths within PATH_SLACK_NEAR of failing are read one by one for their
# startpoint, and the rest give only their slack.
set near [expr {[info exists ::env(PATH_SLACK_NEAR)] ? $::env(PATH_SLACK_NEAR) : 0.5}]
set handle [open $::env(PATH_SLACK_OUT).part w]
puts $handle "endpoint,startpoint,slack_ns"
set count 0
set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -slack_max $near -group_path_count 1000000 -endpoint_path_count 1]
set listed {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $handle "$end,$start,[get_property $path slack]"
  dict set listed $end 1
  incr count
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[dict exists $listed $name]} {
    continue
  }
  set slack [get_property $pin slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $handle "$name,,$slack"
  incr count
}
close $handle
if {$count == 0} {
  fail "no constrained endpoint"
}
file rename -force $::env(PATH_SLACK_OUT).part $::env(PATH_SLACK_OUT)
puts "path slack: $count endpoints, [llength $paths] within $near ns of failing, worst [format %.3f [worst_slack -$delay]] ns"
