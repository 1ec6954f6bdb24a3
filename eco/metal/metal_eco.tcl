# Metal revision 2 on revision F's routed database

proc fail {message} {
  puts "metal_eco: FAIL $message"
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

# Read the database, the cells of both corners and the constraints
read_db [input METAL_ECO_ODB]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
define_corners slow fast
foreach lib [input METAL_ECO_SLOW_LIBS] {
  read_liberty -corner slow $lib
}
foreach lib [input METAL_ECO_FAST_LIBS] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc [input METAL_ECO_SDC]
set_propagated_clock [all_clocks]
# Arrival times on placement estimates, to weigh the copies of a signal
estimate_parasitics -placement

# Record every cell's master and place, and every net's connections
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set start_places [cell_places $block]
set start_pins [net_pins $block]

# Centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [is_output $iterm] } {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![is_output $iterm] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find registers by name pattern, keyed by their bit
# A bit that synthesis or repair cloned is refused where it is used. A
# register without reset has a tie cell named after it, which is passed over.
proc registers {pattern} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if { [regexp $pattern [$inst getName] -> bit] && [[$inst getMaster] isSequential] } {
      dict lappend found $bit $inst
    }
  }
  return $found
}

proc register {found bit name} {
  if { ![dict exists $found $bit] } {
    fail "no register for bit $bit of $name"
  }
  set insts [dict get $found $bit]
  if { [llength $insts] != 1 } {
    fail "bit $bit of $name has [llength $insts] registers"
  }
  return [lindex $insts 0]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if { [is_output $iterm] } {
      return [[$iterm getMTerm] getName]
    }
  }
  fail "[$inst getName] has no output"
}

proc q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    fail "[$inst getName] has no net on Q"
  }
  return $net
}

# Combinational instances in the fan-in of the registers' data pins
proc data_cone {insts} {
  set cone [dict create]
  set queue {}
  foreach inst $insts {
    lappend queue [[$inst findITerm D] getNet]
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set source [driver $net]
    if { $source eq "" } {
      continue
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if { [dict exists $cone [$inst getName]] || [$master isSequential] || [$master getType] ne "CORE" } {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if { ![is_output $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cone
}

# Copies of a signal behind buffers and inverters, each with its polarity
proc copies {net} {
  set found [list [list $net 1]]
  set queue [list [list $net 1]]
  set seen [list [$net getName]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] next polarity
    set queue [lrange $queue 1 end]
    foreach iterm [signal_loads $next] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        set copy [list [[$inst findITerm X] getNet] $polarity]
      } elseif { [string match sg13g2_inv_* $master] } {
        set copy [list [[$inst findITerm Y] getNet] [expr {!$polarity}]]
      } else {
        continue
      }
      set name [[lindex $copy 0] getName]
      if { [lindex $copy 0] ne "NULL" && $name ni $seen } {
        lappend seen $name
        lappend found $copy
        lappend queue $copy
      }
    }
  }
  return $found
}

# Nearest pin of a net to a point, with its distance
proc net_nearest {net point} {
  set near 1e30
  set place $point
  foreach iterm [$net getITerms] {
    set gap [distance [centre [$iterm getInst]] $point]
    if { $gap < $near } {
      set near $gap
      set place [centre [$iterm getInst]]
    }
  }
  return [list $near $place]
}

# Latest arrival at a net's driver, in ns, on the slow corner's estimates
proc arrival {net} {
  foreach iterm [$net getITerms] {
    if { [is_output $iterm] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
  }
  return 0.0
}

# Nearest copy of a signal to a point that can take one more load, as a literal
# A net held by dont_touch (the rst_n pin's own net) takes no new load.
# A literal is a net, its polarity against the signal, and the place of
# its nearest pin.
# A copy with wire on a held layer counts METAL_ECO_HELD_PENALTY um farther,
# and each ns of its arrival METAL_ECO_ARRIVAL_WEIGHT um farther, so that a
# copy at the end of a chain of buffers is not taken only for being near.
proc nearest_copy {net point} {
  set best ""
  set least 1e30
  foreach copy [copies $net] {
    lassign $copy candidate polarity
    if { [llength [signal_loads $candidate]] >= $::fanout_limit || [$candidate isDoNotTouch] } {
      continue
    }
    lassign [net_nearest $candidate $point] near place
    if { [held_wire $candidate] } {
      set near [expr {$near + $::held_penalty}]
    }
    set near [expr {$near + $::arrival_weight * [arrival $candidate]}]
    if { $near < $least } {
      set least $near
      set best [list $candidate $polarity $place]
    }
  }
  if { $best eq "" } {
    fail "every copy of [$net getName] has $::fanout_limit loads"
  }
  return $best
}

# Whether a net's wire lies on a held layer
proc held_wire {net} {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && [$layer getName] in {Metal5 TopMetal1} } {
      return 1
    }
  }
  return 0
}

# Spare cells by kind
set held_penalty [expr {[info exists ::env(METAL_ECO_HELD_PENALTY)] ? $::env(METAL_ECO_HELD_PENALTY) : 0}]
set arrival_weight [expr {[info exists ::env(METAL_ECO_ARRIVAL_WEIGHT)] ? $::env(METAL_ECO_ARRIVAL_WEIGHT) : 0}]
set fanout_limit 8
set spares [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_[0-9]+_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> kind] } {
    dict lappend spares $kind $inst
  }
}
if { [dict size $spares] == 0 } {
  fail "the database holds no spare cells"
}
set used [dict create]
set report {}

# Take the nearest free spare of a kind and free its pins from their ties
# Macros, in um, as the boxes that a new wire must go round
# A macro blocks Metal1 to Metal4, and the change adds no Via4, so a spare
# across a macro from its point is reached only round the macro's corners.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
  }
}
if { [llength $macro_boxes] == 0 } {
  fail "the database holds no macros"
}

# Whether the straight line between two points crosses a box
proc crosses {a b box} {
  lassign $a x0 y0
  lassign $b x1 y1
  lassign $box left bottom right top
  set low 0.0
  set high 1.0
  foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
      [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
    if { $p == 0 } {
      if { $q < 0 } {
        return 0
      }
      continue
    }
    set t [expr {double($q) / $p}]
    if { $p < 0 } {
      set low [expr {max($low, $t)}]
    } else {
      set high [expr {min($high, $t)}]
    }
    if { $low > $high } {
      return 0
    }
  }
  return 1
}

# Length of the way from a point to a spare, round any macro between them
proc reach {a b} {
  set way [distance $a $b]
  foreach box $::macro_boxes {
    if { [crosses $a $b $box] } {
      lassign $box left bottom right top
      set round 1e30
      foreach corner [list [list $left $bottom] [list $left $top] [list $right $bottom] [list $right $top]] {
        set round [expr {min($round, [distance $a $corner] + [distance $corner $b])}]
      }
      set way [expr {max($way, $round)}]
    }
  }
  return $way
}

proc take_spare {kind point purpose} {
  set best ""
  set least 1e30
  foreach inst [dict get $::spares $kind] {
    if { [dict exists $::used [$inst getName]] } {
      continue
    }
    set gap [reach [centre $inst] $point]
    if { $gap < $least } {
      set least $gap
      set best $inst
    }
  }
  if { $best eq "" } {
    fail "no free spare $kind is left for $purpose"
  }
  dict set ::used [$best getName] $purpose
  $best setDoNotTouch 0
  lappend ::report [list [$best getName] [[$best getMaster] getName] $purpose [format %.1f $least]]
  return $best
}

# Distance from a point to the nearest free spare of a kind
proc spare_gap {kind point} {
  set least 1e30
  foreach inst [dict get $::spares $kind] {
    if { ![dict exists $::used [$inst getName]] } {
      set least [expr {min($least, [reach [centre $inst] $point])}]
    }
  }
  return $least
}

# A free inverter of a spare's own cluster
proc free_inverter {inst} {
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
  foreach candidate [dict get $::spares inv] {
    if { [string match ${cluster}_inv* [$candidate getName]] && ![dict exists $::used [$candidate getName]] } {
      return $candidate
    }
  }
  return ""
}

# Join a spare's pin to a net, leaving its tie
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_metal_$name]
  if { $net eq "NULL" } {
    fail "net eco_metal_$name exists already"
  }
  dict set ::touched [$net getName] $net
  return $net
}

# Start the incremental route before any connection changes
global_route -start_incremental
set touched [dict create]

# Find the count register, the readback registers and the record register
# The database escapes the brackets of bit names.
set errors [registers {^u_ingest\.u_registers\.errors\\?\[([0-9]+)\\?\]}]
set address [registers {^u_ingest\.readback_address\\?\[([0-9]+)\\?\]}]
set valid [registers {^u_ingest\.readback_valid()\$}]
set record [registers {^u_output\.m_rec_data\\?\[([0-9]+)\\?\]}]
foreach {name found count} [list ERRORS $errors 16 "readback address" $address 8 "readback valid" $valid 1 record $record 64] {
  if { [dict size $found] != $count } {
    fail "found [dict size $found] bits of $name, not $count"
  }
}
foreach bit [dict keys $errors] {
  dict set errors $bit [register $errors $bit ERRORS]
}
foreach bit [dict keys $address] {
  dict set address $bit [register $address $bit "the readback address"]
}
dict set valid {} [register $valid {} "the readback valid"]
foreach bit {8 9} {
  dict set record $bit [register $record $bit "the record register"]
}
puts "metal_eco: found ERRORS, the readback's address and valid, and the record register"

# Split each count bit's feedback from its readback
# Loads of a count bit inside the count's own data cone are its feedback
# (the increment and the saturation); the rest read it back.
set cone [data_cone [dict values $errors]]
set feedback [dict create]
set points {}
foreach bit [lsort -integer [dict keys $errors]] {
  set net [q_net [dict get $errors $bit]]
  set loads {}
  foreach iterm [signal_loads $net] {
    if { [dict exists $cone [[$iterm getInst] getName]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    fail "bit $bit of ERRORS has no load in its own data cone"
  }
  dict set feedback $bit $loads
  lappend points [centre [dict get $errors $bit]]
}
set count_point [mean_point $points]
puts [format "metal_eco: count's data cone %d cells, feedback loads %d, count register at (%.1f, %.1f) um" \
  [dict size $cone] [llength [concat {*}[dict values $feedback]]] {*}$count_point]

# Build an AND of literals from spare gates near their sources
# Two true literals give a NAND or an AND, two inverted ones a NOR or an OR,
# and an inverted literal beside a true one is first inverted, so every
# gate is a plain two-input one. Each gate is the free spare nearest the mean place of its
# inputs and of the point that the tree's output goes to, so that the tree
# stays within a few clusters and drifts toward its loads.
proc gate {kind point purpose pins output {inst ""}} {
  if { $inst eq "" } {
    set inst [take_spare $kind $point $purpose]
  }
  foreach {pin net} $pins {
    join_pin $inst $pin $net
  }
  set net [new_net $output]
  join_pin $inst [output_pin $inst] $net
  return [list $net [centre $inst]]
}

proc invert {literal purpose name} {
  lassign $literal net polarity point
  lassign [gate inv $point "$purpose, inverter" [list A $net] $name] out place
  return [list $out [expr {!$polarity}] $place]
}

proc and_tree {literals purpose name {toward ""}} {
  set level 0
  while { [llength $literals] > 1 } {
    set next {}
    set index 0
    foreach {first second} $literals {
      if { $second eq "" } {
        lappend next $first
        continue
      }
      if { [lindex $first 1] != [lindex $second 1] } {
        if { [lindex $first 1] == 0 } {
          set first [invert $first $purpose ${name}_${level}_${index}_inv]
        } else {
          set second [invert $second $purpose ${name}_${level}_${index}_inv]
        }
      }
      set point [mean_point [concat [list [lindex $first 2] [lindex $second 2]] [expr {$toward eq "" ? {} : [list $toward]}]]]
      # Two true literals take a NAND or an AND, two inverted ones a NOR or
      # an OR, whichever free spare is nearer
      set options [expr {[lindex $first 1] ? {nand 0 and 1} : {nor 1 or 0}}]
      lassign $options kind polarity other other_polarity
      if { [spare_gap $other $point] < [spare_gap $kind $point] } {
        set kind $other
        set polarity $other_polarity
      }
      lassign [gate $kind $point $purpose [list A [lindex $first 0] B [lindex $second 0]] ${name}_${level}_$index] out place
      lappend next [list $out $polarity $place]
      incr index
    }
    set literals $next
    incr level
  }
  return [lindex $literals 0]
}

# Literals of an address and the readback's valid, near a point
# Each bit of the address gives its low-true literal, but for the bits of
# the address named high.
proc address_literals {point high} {
  set literals {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set literal [nearest_copy [q_net [dict get $::address $bit]] $point]
    if { $bit ni $high } {
      lset literal 1 [expr {![lindex $literal 1]}]
    }
    lappend literals $literal
  }
  lappend literals [nearest_copy [q_net [dict get $::valid {}]] $point]
  return $literals
}

# Both polarities of a literal, each with its place
proc both {literal purpose name} {
  set other [invert $literal $purpose ${name}_inv]
  if { [lindex $literal 1] } {
    return [list $literal $other]
  }
  return [list $other $literal]
}

# Decode the read of ERRORS from the readback's own registers
# clear = valid & address == 0x10
set clear_tree [and_tree [address_literals $count_point {4}] "ERRORS read decode" clear $count_point]
lassign [both $clear_tree "ERRORS read decode" clear] clear clear_n
puts "metal_eco: ERRORS read decoded from the readback's address and valid"

# Take the clear off each bit's feedback
# Each cluster offers four forms of errors & ~clear: the AND with the
# low-true clear, the multiplexer whose other input stays tied low, and the
# NAND or the AOI with the low-true clear behind one of the inverters.
set forms {}
foreach kind {and mux nand aoi} {
  foreach inst [dict get $spares $kind] {
    if { ![dict exists $used [$inst getName]] } {
      lappend forms [list $kind $inst]
    }
  }
}
set loads [dict create clear {} clear_n {}]
foreach bit [lsort -integer [dict keys $feedback]] {
  set point [mean_point [list [centre [dict get $errors $bit]] [lindex $clear 2]]]
  set best ""
  set least 1e30
  foreach form $forms {
    lassign $form kind inst
    if { [dict exists $used [$inst getName]] } {
      continue
    }
    if { $kind in {nand aoi} && [free_inverter $inst] eq "" } {
      continue
    }
    set gap [reach [centre $inst] [centre [dict get $errors $bit]]]
    if { $gap < $least } {
      set least $gap
      set best $form
    }
  }
  if { $best eq "" } {
    fail "no spare is left for bit $bit of the feedback"
  }
  lassign $best kind inst
  set data [q_net [dict get $errors $bit]]
  set kept [new_net errors_kept_$bit]
  set purpose "ERRORS feedback, bit $bit"
  dict set used [$inst getName] $purpose
  $inst setDoNotTouch 0
  lappend report [list [$inst getName] [[$inst getMaster] getName] $purpose [format %.1f $least]]
  switch $kind {
    and {
      join_pin $inst A $data
      dict lappend loads clear_n [list $inst B]
      join_pin $inst X $kept
    }
    mux {
      join_pin $inst A0 $data
      dict lappend loads clear [list $inst S]
      join_pin $inst X $kept
    }
    nand - aoi {
      set inverter [free_inverter $inst]
      dict set used [$inverter getName] $purpose
      $inverter setDoNotTouch 0
      lappend report [list [$inverter getName] [[$inverter getMaster] getName] $purpose \
        [format %.1f [distance [centre $inverter] [centre [dict get $errors $bit]]]]]
      set inner [new_net errors_kept_${bit}_n]
      join_pin $inst [expr {$kind eq "nand" ? "A" : "A1"}] $data
      dict lappend loads clear_n [list $inst [expr {$kind eq "nand" ? "B" : "A2"}]]
      join_pin $inst Y $inner
      join_pin $inverter A $inner
      join_pin $inverter Y $kept
    }
  }
  foreach iterm [dict get $feedback $bit] {
    $iterm disconnect
    $iterm connect $kept
  }
}

# Drive the clear's loads, through spare buffers where they are many
# Loads are split by place into groups of at most four, each behind a
# buffer near its loads, so that no net exceeds the fanout limit.
foreach {name literal} [list clear $clear clear_n $clear_n] {
  set group_loads [lsort -real -index 0 [lmap load [dict get $loads $name] {
    list [lindex [centre [lindex $load 0]] 0] {*}$load
  }]]
  set count [llength $group_loads]
  if { $count <= 4 } {
    foreach load $group_loads {
      join_pin [lindex $load 1] [lindex $load 2] [lindex $literal 0]
    }
    continue
  }
  set groups [expr {($count + 3) / 4}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $group_loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set places [lmap load $members {centre [lindex $load 1]}]
    lassign [gate buf [mean_point $places] "ERRORS read, $name buffer" [list A [lindex $literal 0]] ${name}_$group] net place
    foreach load $members {
      join_pin [lindex $load 1] [lindex $load 2] $net
    }
  }
}
puts "metal_eco: the clear is taken off the feedback of 16 count bits"

# ID bits [15:8] read 2
# The record register's bits 8 and 9 take a readback of ID only at address
# 0x00, where bit 8 is cleared and bit 9 set.
# The record register's data input already takes the rst_n pin, so that it
# loads zero at an edge that samples rst_n low. The decode therefore takes
# the pin too: bit 9's OR then passes a zero at such an edge, and bit 8's
# AND passes the zero that its data input brings.
# Each bit's gate is taken first, the spare nearest the midpoint of the
# bit's data driver and its flip-flop, since the data arrive late; the
# decode's gates then come from what is left.
set record_point [mean_point [list [centre [dict get $record 8]] [centre [dict get $record 9]]]]
set bit_gates {}
foreach {bit kind} {8 and 9 or} {
  set flop [dict get $record $bit]
  set data [[$flop findITerm D] getNet]
  set source [centre $flop]
  foreach iterm [$data getITerms] {
    if { [is_output $iterm] } {
      set source [centre [$iterm getInst]]
    }
  }
  dict set bit_gates $bit [take_spare $kind [mean_point [list $source [centre $flop]]] "ID bit $bit"]
}
set reset_net [$block findNet rst_n]
if { $reset_net eq "NULL" } {
  fail "no net rst_n"
}
set id_literals [address_literals $record_point {}]
lappend id_literals [nearest_copy $reset_net $record_point]
set id_tree [and_tree $id_literals "ID read decode" id $record_point]
lassign [both $id_tree "ID read decode" id] id id_n
foreach {bit kind literal} [list 8 and $id_n 9 or $id] {
  set flop [dict get $record $bit]
  set data [[$flop findITerm D] getNet]
  dict set touched [$data getName] $data
  lassign [gate $kind [centre $flop] "ID bit $bit" [list A $data B [lindex $literal 0]] id_bit$bit [dict get $bit_gates $bit]] net place
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
}
puts "metal_eco: ID bit 8 cleared and bit 9 set on a read of address 0x00 outside reset"

# Hold every cell's master and place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    fail "cell $name was added"
  }
  if { [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
if { $moved > 0 || [llength [$block getInsts]] != [dict size $start_places] } {
  fail "$moved cells changed master or place"
}
puts "metal_eco: [llength [$block getInsts]] cells, none added, removed, resized or moved"

# List the nets whose connections changed
set end_pins [net_pins $block]
set changed {}
dict for {name pins} $end_pins {
  if { ![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins } {
    lappend changed $name
  }
}
foreach name [dict keys $touched] {
  if { $name ni $changed } {
    lappend changed $name
  }
}
set changed [lsort $changed]

# Route the changed nets again
# Global routing keeps them on Metal2 to Metal4. The detailed router's top
# layer stays Metal5, because a lower one reroutes every net that has wire
# on Metal5; it follows the guides of the changed nets and leaves the
# routed nets in place.
# A net that only gained loads keeps its wire when METAL_ECO_KEEP_WIRES is
# 1, and the router joins the new pins to it.
# With METAL_ECO_ROUTE = held, this script stops before routing and writes
# the patched database as DEF with the list of changed nets; the held-layer
# route (metal_route.tcl and scripts/metal_splice.py) routes them below
# Metal5 with every other wire fixed. Every changed net then keeps its
# wire here, to be pruned there to the pins that it keeps.
set route_mode [expr {[info exists ::env(METAL_ECO_ROUTE)] ? $::env(METAL_ECO_ROUTE) : "router"}]
if { $route_mode ni {router held} } {
  fail "METAL_ECO_ROUTE is $route_mode, not router or held"
}
set keep_wires [expr {[info exists ::env(METAL_ECO_KEEP_WIRES)] && $::env(METAL_ECO_KEEP_WIRES)}]
set kept 0
set held 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set gained_only [expr {[llength $before] > 0}]
  foreach pin $before {
    if { $pin ni [dict get $end_pins $name] } {
      set gained_only 0
    }
  }
  if { $route_mode eq "held" || ($keep_wires && $gained_only) } {
    incr kept
    continue
  }
  if { [held_wire $net] } {
    incr held
    puts "metal_eco: $name loses its wire on a held layer"
  }
  odb::dbWire_destroy $wire
}
puts "metal_eco: [llength $changed] nets to route again, $kept keep their wire, $held lose wire on a held layer"

# Report the spares used
set handle [open [file join $out spares.csv] w]
puts $handle "spare,cell,purpose,distance_um"
foreach row $report {
  lassign $row spare cell purpose distance
  puts $handle "$spare,$cell,\"$purpose\",$distance"
}
close $handle
puts "metal_eco: [llength $report] spares used, [llength $changed] nets changed"

if { $route_mode eq "held" } {
  set handle [open [file join $out changed.txt] w]
  puts $handle [join $changed "\n"]
  close $handle
  write_def [file join $out 6_unrouted.def]
  puts "metal_eco: done, [llength $changed] nets left for the held-layer route"
  exit 0
}
set_routing_layers -signal Metal2-Metal4
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
global_connect
check_placement
check_antennas

# Report the changed nets
set handle [open [file join $out nets.csv] w]
puts $handle "net,pins,wire_um"
foreach name $changed {
  set net [$block findNet $name]
  set length 0.0
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set length [expr {[$wire getLength] / double($dbu)}]
  }
  puts $handle [format "%s,%d,%.1f" $name [llength [$net getITerms]] $length]
}
close $handle

# Write the database, DEF and netlist
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog [file join $out 6_final.v]
puts "metal_eco: done"
