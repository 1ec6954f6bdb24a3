# Power recovery on the routed database

proc fail {message} {
  puts "recover: FAIL $message"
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

proc setting {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    fail "$name is not set to a number"
  }
  return $::env($name)
}

# Revision string from the head of a Liberty file
proc liberty_revision {path} {
  set handle [open $path]
  set revision ""
  for {set count 0} {$count < 60 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $line -> revision]} {
      break
    }
  }
  close $handle
  return $revision
}

# Slack as a number, an unconstrained pin counting as far off
proc number {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return 1e30
}

# Worst setup and hold of every scene
proc timing_lines {label} {
  set figures [dict create]
  foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "recover: %-18s %-10s setup %7.3f ns, hold %7.3f ns" $label $scene $setup $hold]
    dict set figures $scene [list $setup $hold]
  }
  return $figures
}

# Pins over their slew, capacitance or fanout limit
proc limit_violations {args} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators {*}$args }
  return [regexp -all {\(VIOLATED\)} $text]
}

# Whether a net keeps the headroom to its slew and capacitance limits
# and its fanout limit
proc within_limits {net margin} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -net $net -digits 4
  }
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {![regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)} $line -> limit present]} {
      continue
    }
    set share [expr {$kind eq "fanout" ? 1.0 : 1.0 - $margin / 100.0}]
    if {$present > $limit * $share} {
      return 0
    }
  }
  return 1
}

# Instance name without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Cells on the nets over their limits and on the paths below the targets
proc failing_cells {timing setup_target hold_target} {
  set cells [dict create]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set cells [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  dict for {scene figures} $timing {
    lassign $figures setup hold
    set reports {}
    if {$setup < $setup_target} {
      lappend reports max $setup_target
    }
    if {$hold < $hold_target} {
      lappend reports min $hold_target
    }
    foreach {delay target} $reports {
      with_output_to_variable text {
        report_checks -path_delay $delay -scene $scene -slack_max $target -group_path_count 1000 \
          -endpoint_path_count 1 -format full
      }
      foreach {match name} [regexp -all -inline -line {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/\S+ \(} $text] {
        dict set cells $name 1
      }
    }
  }
  return [dict keys $cells]
}

# Unit of an instance, the first level of its name
proc unit_of {name} {
  set name [plain $name]
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

# Power at the typical corner and cell area, by unit
# Power is the flow's estimate with the tool's default activity, so it
# compares layouts and is not the workload's figure.
proc unit_figures {} {
  set figures [dict create]
  with_output_to_variable text { report_power -scene $::power_scene -instances [get_cells *] -format json }
  foreach {match name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*?"total": ([-0-9.eE+]+)} $text] {
    dict set figures [unit_of $name] power [expr {[dict_value $figures [unit_of $name] power] + $total * 1e3}]
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    dict set figures $unit area [expr {[dict_value $figures $unit area] + $area}]
  }
  return $figures
}

proc dict_value {figures unit key} {
  if {[dict exists $figures $unit $key]} {
    return [dict get $figures $unit $key]
  }
  return 0.0
}

proc total {figures key} {
  set sum 0.0
  dict for {unit values} $figures {
    set sum [expr {$sum + [dict_value $figures $unit $key]}]
  }
  return $sum
}

set stage [value RECOVER_STAGE]
if {$stage ni {size check}} {
  fail "RECOVER_STAGE is $stage, not size or check"
}
set out [value RECOVER_OUT]
set name [value RECOVER_NAME]
set_thread_count [expr {[info exists ::env(RECOVER_THREADS)] ? $::env(RECOVER_THREADS) : 4}]
puts "recover: stage $stage"

# Check the revision of the cell Liberty
set slow_libs [input RECOVER_SLOW_LIBS]
set fast_libs [input RECOVER_FAST_LIBS]
set typ_libs [input RECOVER_TYP_LIBS]
set expected [value RECOVER_REVISION]
foreach library [list [lindex $slow_libs 0] [lindex $fast_libs 0] [lindex $typ_libs 0]] {
  set revision [liberty_revision $library]
  if {$revision ne $expected} {
    fail "$library is revision [expr {$revision eq {} ? {unknown} : $revision}], not $expected"
  }
}
puts "recover: cells of revision $expected"

# Read the database, the cells and the extracted wires
read_db [input RECOVER_ODB]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach library [concat $slow_libs $fast_libs $typ_libs] {
  read_liberty $library
}
read_spef -name slow [input RECOVER_SPEF_SLOW]
read_spef -name fast [input RECOVER_SPEF_FAST]
read_spef -name typ [input RECOVER_SPEF_TYP]

# Time mode func at three corners and mode shift at two
# The port budgets of each mode count from a reference register picked
# from the slow and fast arrivals, so the typical scene comes after them.
set ::clock_tree_built 1
set_mode func
define_scene func_slow -mode func -liberty $slow_libs -spef slow
define_scene func_fast -mode func -liberty $fast_libs -spef fast
foreach sdc [input RECOVER_FUNC_SDC] {
  read_sdc -mode func $sdc
}
define_scene func_typ -mode func -liberty $typ_libs -spef typ
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs -spef slow
define_scene shift_fast -mode shift -liberty $fast_libs -spef fast
foreach sdc [input RECOVER_SHIFT_SDC] {
  read_sdc -mode shift $sdc
}
set scenes {func_slow func_fast func_typ shift_slow shift_fast}
set power_scene func_typ

# Refuse parasitics that do not fit the database
worst_slack -max
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no parasitic annotation count in: $text"
}
puts "recover: $missing drivers without parasitics ($unrouted nets without wires), $partial in part"
if {$partial > 0 || $missing > $unrouted} {
  fail "the extracted wires do not fit [file tail $::env(RECOVER_ODB)]"
}

# Match the nets of each SPEF file with the routed nets
# The annotation count above covers one scene only.
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    dict set routed_nets [plain [$net getName]] 1
  }
}
foreach variable {RECOVER_SPEF_SLOW RECOVER_SPEF_FAST RECOVER_SPEF_TYP} {
  set handle [open $::env($variable)]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach {match index net} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $text] {
    dict set names "*$index" $net
  }
  set found 0
  foreach {match net} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    if {![dict exists $routed_nets [plain $net]]} {
      fail "[file tail $::env($variable)] holds net [plain $net], which is not routed in the database"
    }
    incr found
  }
  if {$found != [dict size $routed_nets]} {
    fail "[file tail $::env($variable)] holds $found of the [dict size $routed_nets] routed nets"
  }
}
unset text
puts "recover: every SPEF file holds the [dict size $routed_nets] routed nets"

# Record the start
set label [expr {$stage eq "check" ? "extracted" : "start"}]
set start_timing [timing_lines $label]
set start_limits [limit_violations]
set start_units [unit_figures]
puts [format "recover: %s, %d pins over their slew, capacitance or fanout limit" $label $start_limits]
puts [format "recover: %s, power %.3f mW at %s, cell area %.0f um2" \
  $label [total $start_units power] $power_scene [total $start_units area]]

if {$stage eq "check"} {
  # Write power and area by unit
  set handle [open [file join $out ${name}_units.csv] w]
  puts $handle "unit,power_mw,area_um2"
  foreach unit [lsort [dict keys $start_units]] {
    puts $handle [format "%s,%.4f,%.1f" $unit [dict_value $start_units $unit power] [dict_value $start_units $unit area]]
  }
  close $handle

  # Hold the routed layout to the sign-off targets in both modes
  set setup_target [setting RECOVER_SETUP_TARGET]
  set hold_target [setting RECOVER_HOLD_TARGET]
  set misses {}
  dict for {scene figures} $start_timing {
    lassign $figures setup hold
    if {$setup < $setup_target} {
      lappend misses [format "%s setup %.3f ns" $scene $setup]
    }
    if {$hold < $hold_target} {
      lappend misses [format "%s hold %.3f ns" $scene $hold]
    }
  }
  if {$start_limits > 0} {
    lappend misses "$start_limits pins over their limits"
  }
  if {[llength $misses] == 0} {
    puts "recover: setup at least $setup_target ns and hold at least $hold_target ns in every scene, no pin over its limits"
    exit 0
  }

  # Name the resized cells that the next sizing must leave alone
  # They are those on a net over its limits, driving it, or on a path
  # below a target. A miss without such a cell cannot be undone here.
  set resized [dict create]
  set handle [open [input RECOVER_CHANGES]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^resized (\S+) } $line -> cell]} {
      dict set resized [plain $cell] 1
    }
  }
  close $handle
  set refused {}
  foreach cell [failing_cells $start_timing $setup_target $hold_target] {
    if {[dict exists $resized $cell]} {
      lappend refused $cell
    }
  }
  set refused [lsort $refused]
  set handle [open [file join $out ${name}_refused.txt] w]
  foreach cell $refused {
    puts $handle $cell
  }
  close $handle
  puts "recover: [llength $refused] resized cells on the misses: [join [lrange $refused 0 9] {, }]"
  fail "below the targets of setup $setup_target ns and hold $hold_target ns: [join $misses {, }]"
}

# Keep the cells and nets of every port
# The port buffers hold release 1.2's gate area and their models, so they
# and every other cell on a port's net stay as they are.
set kept [dict create]
proc keep {inst reason} {
  if {![dict exists $::kept $inst]} {
    dict set ::kept $inst $reason
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    keep [$iterm getInst] port
  }
  $net setDoNotTouch 1
}

# Keep the clock tree, its root, the clock gates and the registers
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    keep [$iterm getInst] clock
  }
  $net setDoNotTouch 1
}

# Keep the reset, scan enable and test mode trees
# A tree runs from its port or from the reset synchronizer's outputs
# through buffers, inverters, delay cells and the test mode reset mux.
set tree_nets [dict create]
proc walk_tree {net} {
  if {[dict exists $::tree_nets $net]} {
    return
  }
  dict set ::tree_nets $net 1
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::db_inst_to_sta $inst]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
        && ![regexp {dly|mux} [[$inst getMaster] getName]]} {
      continue
    }
    keep $inst tree
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk_tree [$output getNet]
      }
    }
  }
}
foreach port [value RECOVER_TREE_PORTS] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $port to start a tree from"
  }
  walk_tree [$bterm getNet]
}
set sources [get_cells -quiet [value RECOVER_TREE_CELLS]]
if {[llength $sources] == 0} {
  fail "no cell matches [value RECOVER_TREE_CELLS]"
}
foreach cell $sources {
  foreach output [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      walk_tree [$output getNet]
    }
  }
}

# Keep the cells that an earlier round's check refused
if {[info exists ::env(RECOVER_REFUSED)] && $::env(RECOVER_REFUSED) ne ""} {
  set handle [open [input RECOVER_REFUSED]]
  set names [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      dict set names [string trim $line] 1
    }
  }
  close $handle
  foreach inst [$block getInsts] {
    if {[dict exists $names [plain [$inst getName]]]} {
      keep $inst refused
      dict unset names [plain [$inst getName]]
    }
  }
  if {[dict size $names] > 0} {
    fail "[dict size $names] refused cells are not in the database, first [lindex [dict keys $names] 0]"
  }
}
set reasons [dict create]
dict for {inst reason} $kept {
  $inst setDoNotTouch 1
  dict incr reasons $reason
}
puts "recover: kept [dict size $kept] cells ([join [lmap {reason count} $reasons {string cat "$count $reason"}] {, }]),\
  [dict size $tree_nets] tree nets"

# Find the next smaller drive of each cell
# Delay cells, ties, fillers and sequential cells keep their size, and no
# banned cell is taken.
source [input RECOVER_KIT_CELLS]
set_dont_use $eco_banned
set fixed {fill|decap|antenna|tie|dly|dfr|sdf|dll|lgcp}
set drives [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set cell_name [$master getName]
    if {[regexp {^(.+)_([0-9]+)$} $cell_name -> family size] && ![regexp $fixed $family]
        && $cell_name ni $eco_banned && [llength [get_lib_cells -quiet */$cell_name]] > 0} {
      dict lappend drives $family [list $size $cell_name [$master getWidth]]
    }
  }
}
set smaller [dict create]
dict for {family sizes} $drives {
  set sizes [lsort -integer -index 0 $sizes]
  for {set index 1} {$index < [llength $sizes]} {incr index} {
    lassign [lindex $sizes $index] size cell_name width
    lassign [lindex $sizes [expr {$index - 1}]] next_size next_name next_width
    if {$next_width <= $width} {
      dict set smaller $cell_name $next_name
    }
  }
}

# Record where every cell stood
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take out the fill and open the incremental route
remove_fillers
global_route -start_incremental

# Try one cell a step smaller
# A step stands only if every path through the cell keeps the setup
# floor, if no hold slack at the cell or at the drivers of its inputs falls
# below the hold floor or below its start where it already was, and if its
# output net stays RECOVER_LIMIT_MARGIN percent inside its slew and
# capacitance limits. The headroom is for the wires routed again, which
# on revision B gained 6% on one net and put a smaller buffer 2.5% over
# its limit. Slack is the worst over both modes and every corner.
set setup_floor [setting RECOVER_SETUP_FLOOR]
set hold_floor [setting RECOVER_HOLD_FLOOR]
set limit_margin [setting RECOVER_LIMIT_MARGIN]
puts [format "recover: setup floor %.3f ns, hold floor %.3f ns, %g%% inside the slew and capacitance limits" \
  $setup_floor $hold_floor $limit_margin]
proc size_down {inst target} {
  set cell [sta::db_inst_to_sta $inst]
  set old [[$inst getMaster] getName]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set watched $outputs
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend watched {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set hold_before [lmap pin $watched {number [get_property $pin slack_min]}]
  replace_cell $cell $target
  set good 1
  foreach pin $outputs {
    if {[number [get_property $pin slack_max]] < $::setup_floor} {
      set good 0
    }
  }
  foreach pin $watched before $hold_before {
    if {$good && [number [get_property $pin slack_min]] < min($::hold_floor, $before) - 1e-6} {
      set good 0
    }
  }
  foreach pin $outputs {
    if {$good && ![within_limits [get_nets -of_objects $pin] $::limit_margin]} {
      set good 0
    }
  }
  if {!$good} {
    replace_cell $cell $old
  } elseif {![dict exists $::original $inst]} {
    dict set ::original $inst $old
  }
  return $good
}
set original [dict create]

# Size down in passes, cells with the most slack first
# A cell on a kept net stays too, because its pins would move and the net
# would be routed again.
set passes [value RECOVER_PASSES]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ranked {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kept $inst] || [$inst isDoNotTouch] || ![dict exists $smaller $master]} {
      continue
    }
    set on_kept_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set on_kept_net 1
      }
    }
    if {$on_kept_net} {
      continue
    }
    set cell [sta::db_inst_to_sta $inst]
    set slack 1e30
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        set clocked 1
      }
      if {[get_property $pin direction] eq "output"} {
        set slack [expr {min($slack, [number [get_property $pin slack_max]])}]
      }
    }
    if {!$clocked && $slack >= $setup_floor} {
      lappend ranked [list $slack $inst]
    }
  }
  set changed 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set inst [lindex $entry 1]
    incr changed [size_down $inst [dict get $smaller [[$inst getMaster] getName]]]
  }
  puts "recover: pass $pass, $changed of [llength $ranked] cells above the floor sized down"
  if {$changed == 0} {
    break
  }
}

# Give back the sizes on paths under the setup floor
# A step is judged by the paths through its own cell, but the slack of a
# path moves with every later step on it, so a path can end below the
# floor. Each resized cell on such a path takes its old size back.
for {set round 1} {$round <= 20} {incr round} {
  set restored 0
  foreach scene $scenes {
    with_output_to_variable text {
      report_checks -path_delay max -scene $scene -slack_max [expr {$setup_floor - 1e-6}] -group_path_count 50 \
        -endpoint_path_count 1 -format full
    }
    foreach {match cell_name} [regexp -all -inline -line {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/\S+ \(} $text] {
      set inst [$block findInst [plain $cell_name]]
      if {$inst ne "NULL" && [dict exists $original $inst]} {
        replace_cell [sta::db_inst_to_sta $inst] [dict get $original $inst]
        dict unset original $inst
        incr restored
      }
    }
  }
  if {$restored == 0} {
    break
  }
  puts "recover: round $round, $restored cells on paths below the setup floor took their old size back"
}

# Hold both modes to the floors, or to their start where they were below
set end_timing [timing_lines end]
set misses {}
foreach scene $scenes {
  lassign [dict get $start_timing $scene] setup_start hold_start
  lassign [dict get $end_timing $scene] setup_end hold_end
  if {$setup_end < min($setup_floor, $setup_start) - 1e-6} {
    lappend misses [format "%s setup %.3f ns" $scene $setup_end]
  }
  if {$hold_end < min($hold_floor, $hold_start) - 1e-6} {
    lappend misses [format "%s hold %.3f ns" $scene $hold_end]
  }
}
if {[llength $misses]} {
  fail "below the floors: [join $misses {, }]"
}
set end_limits [limit_violations]
puts [format "recover: end, %d pins over their slew, capacitance or fanout limit" $end_limits]
if {$end_limits > $start_limits} {
  fail "[expr {$end_limits - $start_limits}] more pins over their limits than at the start"
}

# Count the changes and check that no cell moved or grew
set resized 0
set steps [dict create]
set touched [dict create]
set handle [open [file join $out $name.changes] w]
foreach inst [$block getInsts] {
  if {![dict exists $start_places $inst]} {
    fail "[$inst getName] is a new cell"
  }
  lassign [dict get $start_places $inst] master x y orient
  set now [[$inst getMaster] getName]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    fail "[$inst getName] moved"
  }
  if {$now eq $master} {
    continue
  }
  if {[[$inst getMaster] getWidth] > [[$db findMaster $master] getWidth]} {
    fail "[$inst getName] grew from $master to $now"
  }
  incr resized
  dict incr steps "$master $now"
  puts $handle "resized [$inst getName] $master $now"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
close $handle
puts "recover: $resized cells sized down"
foreach {step count} [lsort -stride 2 -index 1 -integer -decreasing $steps] {
  puts [format "recover:   %-40s %5d" [join $step " to "] $count]
}

# Report power and area by unit
set end_units [unit_figures]
set handle [open [file join $out ${name}_units.csv] w]
puts $handle "unit,power_start_mw,power_end_mw,area_start_um2,area_end_um2"
puts [format "recover: %-16s %10s %10s %12s %12s" unit "start mW" "end mW" "start um2" "end um2"]
foreach unit [lsort [dict keys $start_units]] {
  set row [list [dict_value $start_units $unit power] [dict_value $end_units $unit power] \
    [dict_value $start_units $unit area] [dict_value $end_units $unit area]]
  puts $handle [format "%s,%.4f,%.4f,%.1f,%.1f" $unit {*}$row]
  puts [format "recover: %-16s %10.3f %10.3f %12.0f %12.0f" $unit {*}$row]
}
close $handle
puts [format "recover: %-16s %10.3f %10.3f %12.0f %12.0f" total [total $start_units power] [total $end_units power] \
  [total $start_units area] [total $end_units area]]

# Route the nets of the resized cells again
# Every smaller drive is narrower and stays where it stood, so only the
# wires to its pins change.
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "recover: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer [value RECOVER_MIN_LAYER] -top_routing_layer [value RECOVER_MAX_LAYER] \
  -droute_end_iter 64 -verbose 1

# Fill the rows and join the supplies
filler_placement [value RECOVER_FILL_CELLS]
global_connect
check_placement
check_antennas

# Write the database, DEF and netlist
write_db [file join $out $name.odb]
write_def [file join $out $name.def]
write_verilog [file join $out $name.v]
puts "recover: done"
