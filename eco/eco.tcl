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

proc timing_line {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "eco: %-24s setup %7.3f ns (total %8.3f), hold %7.3f ns" $label $setup $total $hold]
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

set out [input ECO_OUT]
source [input ECO_KIT_CELLS]
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

# Read the frozen database and both corners
read_db [input ECO_ODB]
set block [ord::get_db_block]
set db [ord::get_db]
define_corners slow fast
foreach lib [input ECO_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [input ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc [input ECO_SDC]
set_propagated_clock [all_clocks]

# Record where every cell stood
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take out the fill and open the incremental route
remove_fillers
global_route -start_incremental

# Time the design with the scaled placement RC
source [input ECO_RC]
estimate_parasitics -placement
lassign [timing_line "frozen, scaled RC"] setup_before hold_before

# Ban the cells for every later repair
set_dont_use $eco_banned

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
set ::touched_nets [dict create]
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
    foreach stage [list $second $first] {
        $stage setOrient $orient
        $stage setLocation {*}$location
        $stage setPlacementStatus PLACED
    }
    incr split
}
puts "eco: split $split four-input gates and swapped $swapped delay gates"

# Time the edit and repair only what it broke
estimate_parasitics -placement
lassign [timing_line "after the split"] setup_split hold_split
if {[llength $banned] > 0} {
    puts [format "eco: worst setup slack at the same outputs %.3f ns" [output_slack $banned_names]]
}
if {$setup_split < 0 && $setup_split < $setup_before} {
    repair_timing -setup -setup_margin 0
    timing_line "after setup repair"
}
if {$hold_split < 0 && $hold_split < $hold_before} {
    repair_timing -hold -hold_margin 0
    timing_line "after hold repair"
}

# Legalize only new cells and those that outgrew their site
# A second stage is narrower than the gate that it replaces, so it stays where
# that gate stood and only the first stage is placed anew.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set width [[$db findMaster [lindex [dict get $start $name] 0]] getWidth]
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

# Find every new, resized or moved cell and drop its wires
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} {
        touch_nets $inst
        if {[dict exists $start $name] && [lrange [dict get $start $name] 1 end] ne [lrange $now 1 end]} {
            incr moved
        }
    }
}
puts "eco: $moved start cells moved in legalization"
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
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Report the routed result with the scaled rules
# The router's own extractor reads about 16% more capacitance than sign-off's
# from the same rules, so these figures are only a guide.
estimate_parasitics -placement
timing_line "routed, scaled RC"
extract_parasitics -ext_model_file [input ECO_RULES] -for_timing
timing_line "routed, scaled rules"
check_antennas

# Write the database, DEF and netlist
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog [file join $out 6_final.v]
puts "eco: done"
