# Constraint checks

# The messages are caught in a global variable, since tee runs its command
# at the top level.

# Stop when the constraints name an object that the netlist lacks
proc check_constraint_objects { sdc_file } {
  tee -quiet -variable ::constraint_messages [list read_sdc $sdc_file]
  set messages $::constraint_messages
  set missing [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
  puts "Constraint objects: [llength $missing] unmatched names in [file tail $sdc_file]"
  if { [llength $missing] > 0 } {
    puts [join $missing "\n"]
    utl::error FLW 101 "The constraints name objects that the netlist lacks."
  }
}

# Stop on any endpoint without a timing constraint
proc check_endpoints_constrained { } {
  tee -quiet -variable ::constraint_messages {check_setup -verbose -unconstrained_endpoints}
  set messages $::constraint_messages
  set count 0
  regexp {There are ([0-9]+) unconstrained endpoints} $messages -> count
  puts "Unconstrained endpoints: $count"
  if { $count > 0 } {
    puts $messages
    utl::error FLW 102 "$count endpoints have no timing constraint."
  }
}
