# Late kit update ECO

proc fail {message} {
    puts "eco: FAIL $message"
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

# Worst setup slack at the outputs of the named cells
proc output_slack {names} {
    set worst 1e30
    foreach name $names {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Setup at the slow corner and hold at the fast one
proc timing_line {label} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set total [total_negative_slack -max -corner slow]
    set hold_total [total_negative_slack -min -corner fast]
    puts [format "eco: %-26s setup %7.3f ns (total %8.3f), hold %7.3f ns (total %7.3f)" \
        $label $setup $total $hold $hold_total]
    return [list $setup $hold]
}

# Wires of every signal net on an instance
proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched_nets [$net getName] $net
        }
    }
}

# Master, location and orientation of every instance
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set stage [value ECO_STAGE]
if {$stage ni {split repair check}} {
    fail "ECO_STAGE is $stage, not split, repair or check"
}
set out [value ECO_OUT]
source [input ECO_KIT_CELLS]
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
puts "eco: stage $stage"

# Check the revision of the cell Liberty
# Both stages time the cells as sign-off of the ECO database does.
set slow_libs [input ECO_SLOW_LIBS]
set fast_libs [input ECO_FAST_LIBS]
set expected [value ECO_REVISION]
foreach library [list [lindex $slow_libs 0] [lindex $fast_libs 0]] {
    set revision [liberty_revision $library]
    if {$revision ne $expected} {
        fail "$library is revision [expr {$revision eq {} ? {unknown} : $revision}], not $expected"
    }
    puts "eco: cells from $library, revision $revision"
}

# Read the database and both corners
read_db [input ECO_ODB]
set block [ord::get_db_block]
set db [ord::get_db]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Read the extracted wires ahead of the constraints
# The port budgets count from a reference register that the constraints pick
# from the clock arrivals, which sign-off takes with its parasitics read.
if {$stage in {repair check}} {
    read_spef -corner slow [input ECO_SPEF_SLOW]
    read_spef -corner fast [input ECO_SPEF_FAST]
}
set ::clock_tree_built 1
read_sdc [input ECO_SDC]
set_propagated_clock [all_clocks]

# Check a routed stage on the extraction of its own wires
# Repair times the nets that it changes on estimates, and the incremental
# route moves nets that it did not change, so each round of a closure is
# extracted again and checked here. Exit 2 asks for another round.
if {$stage eq "check"} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }

    # Count open outputs, such as those of spare cells, which the timer
    # lists as drivers without parasitics
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no parasitic annotation count in: $annotation"
    }
    puts "eco: $missing drivers without parasitics ($unrouted nets without wires, $open open outputs), $partial in part"
    if {$partial > 0 || $missing > $unrouted + $open} {
        fail "the extracted wires do not fit [file tail $::env(ECO_ODB)]"
    }

    # Check setup alone
    # With both corners loaded the timer picks the port budgets' reference
    # register over both at once, and reads the ready output's hold up to
    # 0.03 ns under sign-off, so sign-off's own check judges hold.
    set setup_floor [setting ECO_CHECK_SETUP]
    lassign [timing_line "routed, extracted"] setup hold
    if {$setup >= $setup_floor} {
        puts [format "eco: routed setup meets the floor of %.3f ns" $setup_floor]
        exit 0
    }
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
    puts [format "eco: MISS routed setup is under the floor of %.3f ns" $setup_floor]
    exit 2
}

# Record where every cell stood
set start [cell_places $block]

# Take out the fill and open the incremental route
remove_fillers
global_route -start_incremental
if {[llength $eco_banned] > 0} {
    set_dont_use $eco_banned
}
set ::touched_nets [dict create]

if {$stage eq "split"} {
    # Time the design with the scaled placement RC
    source [input ECO_RC]
    estimate_parasitics -placement
    lassign [timing_line "frozen, scaled RC"] setup_before hold_before

    # Find the banned instances
    set banned {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $eco_banned} {
            lappend banned $inst
        }
    }
    set banned_names {}
    foreach inst $banned {
        lappend banned_names [$inst getName]
    }
    puts "eco: [llength $banned] banned instances"
    if {[llength $banned] > 0} {
        puts [format "eco: worst setup slack at the banned outputs %.3f ns" [output_slack $banned_names]]
    }

    # Split each four-input gate and swap each short delay gate
    set split 0
    set swapped 0
    lassign $eco_delay_next short_delay next_delay
    foreach inst $banned {
        set cell [[$inst getMaster] getName]
        set name [$inst getName]
        if {$cell eq $short_delay} {
            touch_nets $inst
            $inst swapMaster [$db findMaster $next_delay]
            incr swapped
            continue
        }
        set form [dict get $eco_two_level $cell]

        # Put the input with the least setup slack on the second stage
        set nets [dict create]
        set latest ""
        set least 1e30
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set port [get_property $pin lib_pin_name]
            set net [[$inst findITerm $port] getNet]
            dict set nets $port $net
            if {$port in [dict get $form inputs]} {
                set slack [get_property $pin slack_max]
                if {![string is double -strict $slack]} {
                    set slack 1e29
                }
                if {$latest eq "" || $slack < $least} {
                    set latest $port
                    set least $slack
                }
            }
        }
        set early [lsearch -all -inline -not -exact [dict get $form inputs] $latest]

        # Rebuild the gate as its two stages, the second under the old name
        touch_nets $inst
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set second [odb::dbInst_create $block [$db findMaster [dict get $form second]] $name]
        set first [odb::dbInst_create $block [$db findMaster [dict get $form first]] "${name}_eco"]
        set link [odb::dbNet_create $block "${name}_eco_net"]
        foreach port {A B C} source $early {
            [$first findITerm $port] connect [dict get $nets $source]
        }
        [$first findITerm Y] connect $link
        [$second findITerm [dict get $form inverted]] connect $link
        [$second findITerm [dict get $form plain]] connect [dict get $nets $latest]
        [$second findITerm Y] connect [dict get $nets Y]
        foreach part [list $second $first] {
            $part setOrient $orient
            $part setLocation {*}$location
            $part setPlacementStatus PLACED
        }
        incr split
    }
    puts "eco: split $split four-input gates and swapped $swapped delay gates"

    # Time the edit
    # Placement RC reads several tenths of a nanosecond worse than sign-off,
    # so this stage repairs nothing. The repair stage works on extracted wires.
    estimate_parasitics -placement
    timing_line "after the split"
    if {[llength $banned] > 0} {
        puts [format "eco: worst setup slack at the same outputs %.3f ns" [output_slack $banned_names]]
    }
} else {
    # Time the split database on its extracted wires, as sign-off does
    timing_line "split, extracted"

    # Repair setup at the slow corner
    # Only sizes and new buffers: no cell moves, no buffer removal and no
    # change to the clock tree, so that the frozen placement and tree stand.
    # A hook may add the options that the tool in use needs for the same.
    set setup_margin [setting ECO_SETUP_MARGIN]
    set hold_margin [setting ECO_HOLD_MARGIN]
    set setup_options {}
    set hold_options {}
    if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
        source [input ECO_REPAIR_HOOK]
    }
    proc repair_setup {} {
        repair_timing -setup -setup_margin $::setup_margin -sequence {size buffer} -skip_last_gasp \
            -skip_buffer_removal -skip_pin_swap -skip_gate_cloning {*}$::setup_options
    }
    proc repair_hold {} {
        repair_timing -hold -hold_margin $::hold_margin -skip_size_down {*}$::hold_options
    }
    repair_setup
    timing_line "after setup repair"

    # Repair hold at the fast corner
    repair_hold
    timing_line "after hold repair"
}

# Legalize only new cells and those that outgrew their site
# Every other cell is locked. A second stage of a split is narrower than the
# gate that it replaces, so it stays where that gate stood. A resized cell
# that does not fit where it stood takes its old size back, because no start
# cell may move.
# Each round takes back the sizes that did not fit and repairs again, which
# can resize other cells, so rounds go on until one fits in full.
# A closure stage on a layout that no frozen check holds may set
# ECO_RESIZED_MAY_MOVE to 1. A resized cell that has no room where it stood
# then keeps the place that legalization gives it nearby, provided that no
# start cell had to make room for it, and its nets are routed again.
set resized_may_move [expr {[info exists ::env(ECO_RESIZED_MAY_MOVE)] && $::env(ECO_RESIZED_MAY_MOVE) eq "1"}]
if {[info exists ::env(ECO_RESIZED_MAY_MOVE)] && $::env(ECO_RESIZED_MAY_MOVE) ni {"" 0 1}} {
    fail "ECO_RESIZED_MAY_MOVE is $::env(ECO_RESIZED_MAY_MOVE), not 0 or 1"
}
set settle_pushed [expr {[info exists ::env(ECO_SETTLE_PUSHED)] && $::env(ECO_SETTLE_PUSHED) eq "1"}]
if {[info exists ::env(ECO_SETTLE_PUSHED)] && $::env(ECO_SETTLE_PUSHED) ni {"" 0 1}} {
    fail "ECO_SETTLE_PUSHED is $::env(ECO_SETTLE_PUSHED), not 0 or 1"
}

# Legalize with every start cell of its start width locked
proc legalize_around_start {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set width [[$db findMaster [lindex [dict get $::start $name] 0]] getWidth]
        if {[[$inst getMaster] getWidth] <= $width} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set kept [dict create]
set reverted 0
set rounds 12
for {set round 1} {$round <= $rounds} {incr round} {
    legalize_around_start

    # Find resized cells that had to move, and start cells that were pushed
    # A start cell of its old size that legalization moved all the same goes
    # back to its place, and the next round legalizes the new cells around it.
    set outgrown {}
    set pushed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        lassign [dict get $start $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            if {[[$inst getMaster] getName] ne $master} {
                lappend outgrown $inst
            } else {
                lappend pushed $inst
            }
        }
    }
    puts "eco: legalization round $round, [llength $outgrown] resized cells did not fit in place, [llength $pushed] start cells were pushed"
    foreach inst $pushed {
        puts "eco: pushed [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] from [lrange [dict get $start [$inst getName]] 1 end] to [$inst getLocation] [$inst getOrient]"
    }
    if {[llength $outgrown] + [llength $pushed] == 0} {
        break
    }
    if {$resized_may_move && [llength $pushed] == 0} {
        foreach inst $outgrown {
            dict set kept [$inst getName] 1
        }
        puts "eco: legalization round $round, [llength $outgrown] resized cells keep their new places"
        break
    }
    foreach inst [concat $outgrown $pushed] {
        lassign [dict get $start [$inst getName]] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        set_dont_touch [get_cells [$inst getName]]
    }
    incr reverted [llength $outgrown]

    # Settle the new cells around the start cells put back
    # Repair makes room for a new buffer by shifting the cells beside it,
    # start cells too. A start cell put back then overlaps the new cell, and
    # the next repair shifts it again, round after round. With
    # ECO_SETTLE_PUSHED set to 1, the new and resized cells are legalized
    # around the locked start cells before the next repair.
    if {$settle_pushed && [llength $pushed] > 0} {
        puts "eco: legalization round $round, new cells settled around [llength $pushed] start cells put back"
        legalize_around_start
    }
    if {$stage eq "repair"} {
        timing_line "after reverting sizes"
        repair_setup
        repair_hold
        timing_line "after repair round [expr {$round + 1}]"
    }
}
if {$round > $rounds} {
    fail "resized cells still do not fit in place after $rounds rounds"
}
puts "eco: $reverted resized cells took their old size back"

# Count and list what this stage changed
set added 0
set resized 0
set moved 0
set changes [open [file join $out [value ECO_NAME].changes] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        incr added
        touch_nets $inst
        puts $changes "added $name [lindex $now 0]"
    } elseif {[dict get $start $name] ne $now} {
        touch_nets $inst
        if {[lindex [dict get $start $name] 0] ne [lindex $now 0]} {
            incr resized
            puts $changes "resized $name [lindex [dict get $start $name] 0] [lindex $now 0]"
        }
        if {[lrange [dict get $start $name] 1 end] ne [lrange $now 1 end]} {
            if {[dict exists $kept $name] && [lindex [dict get $start $name] 0] ne [lindex $now 0]} {
                puts "eco: $name resized in a new place, from [dict get $start $name] to $now"
            } else {
                incr moved
                puts "eco: $name moved from [dict get $start $name] to $now"
            }
        }
    }
}
close $changes
puts "eco: this stage added $added cells and resized $resized"
if {$moved > 0} {
    fail "$moved cells of this stage's start moved"
}

# Drop the wires of every touched net
dict for {name net} $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $::touched_nets] nets to route again"

# Route the touched nets
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1

# Fill the rows and join the supplies
filler_placement [value ECO_FILL_CELLS]
global_connect
check_placement
check_antennas

# Write the database, DEF and netlist
write_db [file join $out [value ECO_NAME].odb]
write_def [file join $out [value ECO_NAME].def]
write_verilog [file join $out [value ECO_NAME].v]
puts "eco: done"
