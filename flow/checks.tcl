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

# Stop on a tie cell whose output drives nothing
# A tie cell is told by its pins, an output and no input, as the stages
# after the floorplan do not get the platform's tie cell names.
proc check_tie_loads { } {
  set ties 0
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set outputs 0
    set inputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      switch [$mterm getIoType] {
        OUTPUT { incr outputs }
        INPUT { incr inputs }
      }
    }
    if { [$master isBlock] || $outputs == 0 || $inputs > 0 } {
      continue
    }
    incr ties
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        incr loads [$other isInputSignal]
      }
    }
    if { $loads == 0 } {
      lappend unloaded [$inst getName]
    }
  }
  puts "Tie cells: $ties, [llength $unloaded] without a load"
  if { [llength $unloaded] > 0 } {
    puts [join $unloaded "\n"]
    utl::error FLW 103 "[llength $unloaded] tie cells drive nothing."
  }
}
