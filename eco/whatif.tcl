# Coupling what-if on a routed database

proc fail {message} {
    puts "whatif: FAIL $message"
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

# OpenSTA names its corners scenes from one version on.
proc corner_slack {name min_max} {
    if {[llength [info commands sta::find_scene]] > 0} {
        set scene [sta::find_scene $name]
        set worst [sta::worst_slack_scene $scene $min_max]
        set total [sta::total_negative_slack_scene_cmd $scene $min_max]
    } else {
        set corner [sta::find_corner $name]
        set worst [sta::worst_slack_corner $corner $min_max]
        set total [sta::total_negative_slack_corner_cmd $corner $min_max]
    }
    return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

proc timing_figures {} {
    lassign [corner_slack slow max] setup_slow setup_slow_total
    lassign [corner_slack fast min] hold_fast hold_fast_total
    lassign [corner_slack fast max] setup_fast
    lassign [corner_slack slow min] hold_slow
    return [dict create setup_slow_ns $setup_slow setup_slow_tns $setup_slow_total \
        hold_fast_ns $hold_fast hold_fast_tns $hold_fast_total setup_fast_ns $setup_fast hold_slow_ns $hold_slow]
}

set label [expr {[info exists ::env(WHATIF_LABEL)] ? $::env(WHATIF_LABEL) : "scaled"}]
set out [input WHATIF_OUT]
set rules [input WHATIF_RULES]
puts "whatif: $label run with $rules"

# Check the revision of the cell Liberty
if {![info exists ::env(WHATIF_REVISION)] || $::env(WHATIF_REVISION) eq ""} {
    fail "WHATIF_REVISION is not set"
}
set expected $::env(WHATIF_REVISION)
foreach library [list [lindex [input WHATIF_SLOW_LIBS] 0] [lindex [input WHATIF_FAST_LIBS] 0]] {
    set handle [open $library]
    set revision ""
    for {set count 0} {$count < 60 && [gets $handle line] >= 0} {incr count} {
        if {[regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $line -> revision]} {
            break
        }
    }
    close $handle
    if {$revision ne $expected} {
        fail "$library is revision [expr {$revision eq {} ? {unknown} : $revision}], not $expected"
    }
    puts "whatif: cells from $library, revision $revision"
}

# Read the routed design and both corners
foreach lef [input WHATIF_LEFS] {
    read_lef $lef
}
read_def [input WHATIF_DEF]
define_corners slow fast
foreach lib [input WHATIF_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [input WHATIF_FAST_LIBS] {
    read_liberty -corner fast $lib
}

# Stop on a database without routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    fail "[input WHATIF_DEF] holds no routed wire"
}

# Extract with the given rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [file join $out $label.spef]
write_spef $spef

# Annotate each corner at its share of the nominal capacitance
# The factors go on the SPEF's capacitance unit, as sign-off applies them.
if {![info exists ::env(WHATIF_SPREAD)] || [llength $::env(WHATIF_SPREAD)] != 2} {
    fail "WHATIF_SPREAD must give the slow and the fast capacitance factor"
}
set handle [open $spef]
set nominal [read $handle]
close $handle
foreach corner {slow fast} factor $::env(WHATIF_SPREAD) {
    if {![string is double -strict $factor] || $factor <= 0} {
        fail "WHATIF_SPREAD holds $factor, which is no factor"
    }
    set scaled [file join $out ${label}_$corner.spef]
    set handle [open $scaled w]
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $factor PF" text]} {
        fail "$spef has no capacitance unit of 1 PF"
    }
    puts -nonewline $handle $text
    close $handle
    unset text
    read_spef -corner $corner $scaled
    puts "whatif: $corner corner at $factor times the nominal capacitance"
}
unset nominal

# Sum the capacitance of every extracted net
set total_pf 0.0
set nets 0
set handle [open $spef]
while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> cap]} {
        set total_pf [expr {$total_pf + $cap}]
        incr nets
    }
}
close $handle
if {$nets == 0} {
    fail "$spef holds no net"
}
puts [format "whatif: %d nets, %.3f pF in all at nominal capacitance" $nets $total_pf]

# Read the constraints after the parasitics, so that the port budgets see the extracted clock tree
set ::clock_tree_built 1
read_sdc [input WHATIF_SDC]
set_propagated_clock [all_clocks]

# Stop on a net that the SPEF did not reach
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
    puts $annotation
    fail "cannot read the parasitic annotation report"
}
# A driver without a net (the tree builder's dummy loads) has nothing to annotate.
set missing {}
foreach name $listed {
    set net [[[ord::get_db_block] findITerm $name] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend missing $name
    }
}
if {[llength $missing] > 0 || $partial > 0} {
    puts $annotation
    fail "parasitics miss [llength $missing] driven nets and cover $partial partly"
}

# Report setup at slow and hold at fast
set figures [timing_figures]
dict set figures total_cap_pf $total_pf
dict for {name value} $figures {
    puts [format "whatif: %-14s %9.3f" $name $value]
}
set scope [expr {[llength [info commands sta::find_scene]] > 0 ? "-scenes" : "-corner"}]
report_checks -path_delay max $scope slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > [file join $out ${label}_setup_slow.rpt]
report_checks -path_delay min $scope fast -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > [file join $out ${label}_hold_fast.rpt]

# Count standard cells and banned instances
source [input WHATIF_KIT_CELLS]
set cells 0
set banned [dict create]
foreach cell $eco_banned {
    dict set banned $cell {}
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set driving 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set driving 1
        }
    }
    if {!$driving} {
        continue
    }
    incr cells
    if {[dict exists $banned [$master getName]]} {
        dict lappend banned [$master getName] [$inst getName]
    }
}

# Price the replacements against the budget
# A four-input gate keeps its name as the second stage and gains one new first stage, so it costs two changes.
set budget [expr {int(floor(0.05 * $cells))}]
set changes 0
set gates_at_risk 0
set gate_report [open [file join $out ${label}_banned.txt] w]
dict for {cell names} $banned {
    set each [expr {[dict exists $eco_two_level $cell] ? 2 : 1}]
    set changes [expr {$changes + $each * [llength $names]}]
    puts "whatif: $cell [llength $names] instances, [expr {$each == 1 ? "one change" : "$each changes"}] each"
    foreach name $names {
        set worst 1e30
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        puts $gate_report [format "%-28s %-40s %9.3f" $cell $name $worst]
        if {[dict exists $eco_two_level $cell] && $worst < $eco_first_stage_ns} {
            incr gates_at_risk
        }
    }
}
close $gate_report
puts "whatif: $cells standard cells, budget $budget changes, replacements need $changes"
if {$changes > $budget} {
    puts "whatif: the replacements exceed the budget by [expr {$changes - $budget}]"
}
puts "whatif: $gates_at_risk four-input gates have less setup slack than the added stage ([format %.3f $eco_first_stage_ns] ns)"

# Swap every shortest delay gate for the next one and time again
lassign $eco_delay_next short next
set swapped 0
foreach name [dict get $banned $short] {
    replace_cell [get_cells $name] $next
    incr swapped
}
if {$swapped > 0} {
    set after [timing_figures]
    puts "whatif: after swapping $swapped $short for $next"
    dict for {name value} $after {
        puts [format "whatif: %-14s %9.3f" $name $value]
    }
    set through_setup 1e30
    set through_hold 1e30
    foreach name [dict get $banned $short] {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set through_setup [expr {min($through_setup, [get_property $pin slack_max])}]
            set through_hold [expr {min($through_hold, [get_property $pin slack_min])}]
        }
    }
    puts [format "whatif: through the swapped cells, setup %.3f ns and hold %.3f ns at worst" \
        $through_setup $through_hold]
}

# Write the figures for the comparison
set summary [open [file join $out $label.txt] w]
dict for {name value} $figures {
    puts $summary "$name $value"
}
puts $summary "cells $cells"
puts $summary "budget $budget"
puts $summary "changes $changes"
puts $summary "gates_at_risk $gates_at_risk"
close $summary

# Compare with the run on the kit's rules
if {[info exists ::env(WHATIF_BASELINE)] && $::env(WHATIF_BASELINE) ne ""} {
    set handle [open [input WHATIF_BASELINE]]
    set before [dict create {*}[read $handle]]
    close $handle
    puts [format "whatif: %-14s %9s %9s %9s" figure kit $label change]
    foreach name {setup_slow_ns setup_slow_tns hold_fast_ns hold_fast_tns total_cap_pf} {
        set old [dict get $before $name]
        set new [dict get $figures $name]
        puts [format "whatif: %-14s %9.3f %9.3f %+9.3f" $name $old $new [expr {$new - $old}]]
    }
    if {$total_pf <= [dict get $before total_cap_pf]} {
        fail "the scaled rules added no capacitance"
    }
}
