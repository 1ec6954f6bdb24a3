# Database, netlist and net report of the held-layer route of metal revision 2
#
# Reads the DEF that scripts/metal_splice.py wrote, checks placement and
# antennas, and writes the database and the netlist beside it. The DEF
# itself stays as spliced.

proc fail {message} {
  puts "metal_held_final: FAIL $message"
  exit 1
}

proc input {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if { ![file readable $path] } {
      fail "$name names $path, which cannot be read"
    }
  }
  return $::env($name)
}

set out [input METAL_ECO_OUT]
set_thread_count $::env(METAL_ECO_THREADS)
foreach lef [input METAL_ROUTE_LEFS] {
  read_lef $lef
}
read_def [file join $out 6_final.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

check_placement
set antenna [check_antennas]
puts "metal_held_final: check_antennas gives $antenna nets over the ratio"

# Each changed or released net with its pins and wire
set handle [open [file join $out nets.csv] w]
puts $handle "net,kind,pins,wire_um"
foreach {file kind} [list [file join $out changed.txt] changed [file join $out released.txt] released] {
  set names [open $file]
  foreach name [split [read $names] "\n"] {
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      fail "net $name is not in the final DEF"
    }
    set length 0.0
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set length [expr {[$wire getLength] / double($dbu)}]
    }
    puts $handle [format "%s,%s,%d,%.1f" $name $kind [llength [$net getITerms]] $length]
  }
  close $names
}
close $handle

write_db [file join $out 6_final.odb]
write_verilog [file join $out 6_final.v]
puts "metal_held_final: done"
