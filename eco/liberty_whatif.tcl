# Liberty revision what-if on a routed database

proc fail {message} {
    puts "liberty: FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input_files {name} {
    foreach path [input $name] {
        if {![file readable $path]} {
            fail "$name names $path, which cannot be read"
        }
    }
    return $::env($name)
}

proc file_head {path lines} {
    set handle [open $path]
    set text {}
    for {set count 0} {$count < $lines && [gets $handle line] >= 0} {incr count} {
        append text $line \n
    }
    close $handle
    return $text
}

set mode [input LIBERTY_MODE]
set corner [input LIBERTY_CORNER]
set prefix [input LIBERTY_PREFIX]
puts "liberty: mode $mode at $corner into $prefix"

# Check the revision of the cell library
set libraries [input_files LIBERTY_LIBS]
set cell_library [lindex $libraries 0]
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} [file_head $cell_library 60] -> revision]} {
    fail "$cell_library gives no revision"
}
if {$revision ne [input LIBERTY_REVISION]} {
    fail "$cell_library is revision $revision, not $::env(LIBERTY_REVISION)"
}
puts "liberty: cells from $cell_library, revision $revision"

# Read this corner alone
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "cannot read $library: $message"
    }
}

# Read the routed design
foreach lef [input_files LIBERTY_LEFS] {
    read_lef $lef
}
read_def [input_files LIBERTY_DEF]

# Stop on a cell with signal pins and no timing view
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set missing {}
dict for {master count} $masters {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals > 0 && [llength [get_lib_cells -quiet */$master]] == 0} {
        lappend missing "$master ($count)"
    }
}
if {[llength $missing] > 0} {
    fail "no timing view of [join $missing {, }]"
}
puts "liberty: [dict size $masters] masters, [llength [$block getInsts]] instances"

# Check that the parasitics are the corner's
set spef [input_files LIBERTY_SPEF]
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} [file_head $spef 40] -> unit]} {
    fail "$spef has no capacitance unit in pF"
}
if {abs($unit - [input LIBERTY_CAP_UNIT]) > 1e-9} {
    fail "$spef has a capacitance unit of $unit pF, not the corner's $::env(LIBERTY_CAP_UNIT) pF"
}
read_spef $spef
puts "liberty: parasitics from $spef at $unit pF"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc [input_files LIBERTY_SDC]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again after the constraints
# Sign-off does the same, and the what-if must time the nets as it does.
read_spef $spef

# Stop on a net that the parasitics do not reach
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
    puts $annotation
    fail "cannot read the parasitic annotation report"
}
# A driver without a load (the tree builder's dummy loads) has nothing to annotate.
set unannotated {}
foreach pin $listed {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        lappend unannotated $pin
        continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unannotated $pin
    }
}
if {[llength $unannotated] > 0 || $partial > 0} {
    puts $annotation
    fail "parasitics miss [llength $unannotated] driven nets and cover $partial partly"
}

# Write the slack of every endpoint
set figures [dict create]
foreach side {max min} check {setup hold} {
    # Any timing query after find_timing_paths frees its paths, and reading
    # one of them then crashes openroad, so both figures come first.
    set wns [worst_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        fail "no finite $check slack"
    }
    set tns [total_negative_slack -$side]

    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        fail "no $check path found"
    }
    set handle [open ${prefix}_${check}_endpoints.txt w]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $handle [format "%.4f %s %s" $slack $end $start]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start $end]
        }
    }
    close $handle

    dict set figures ${check}_wns $wns
    dict set figures ${check}_tns $tns
    dict set figures ${check}_endpoints [llength $paths]
    dict set figures ${check}_from [lindex $worst 1]
    dict set figures ${check}_to [lindex $worst 2]
    puts [format "liberty: %-5s WNS %8.4f ns  TNS %8.4f ns  %d endpoints" $check $wns $tns [llength $paths]]
    puts "liberty: $check worst from [dict get $figures ${check}_from] to [dict get $figures ${check}_to]"

    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > ${prefix}_${check}.rpt
}

# Compare with the figures of sign-off
# Only the run with sign-off's own Liberty is held to them.
if {[info exists ::env(LIBERTY_SIGNOFF)] && $::env(LIBERTY_SIGNOFF) ne ""} {
    package require json
    set report [input_files LIBERTY_SIGNOFF]
    set handle [open $report]
    set signed [dict get [json::json2dict [read $handle]] figures]
    close $handle
    set tolerance [input LIBERTY_TOLERANCE]
    set off 0
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $signed $key]} {
            fail "$report has no figure $key"
        }
        set difference [expr {[dict get $figures ${check}_wns] - [dict get $signed $key]}]
        puts [format "liberty: %-5s %8.4f ns here, %8.4f ns at sign-off, %+.4f ns" $check \
            [dict get $figures ${check}_wns] [dict get $signed $key] $difference]
        if {abs($difference) > $tolerance} {
            incr off
        }
    }
    if {$off > 0} {
        fail "$off of the 2 figures differ from sign-off's by more than $tolerance ns"
    }
}

# Compare each endpoint with the baseline revision
if {[info exists ::env(LIBERTY_BASELINE)] && $::env(LIBERTY_BASELINE) ne ""} {
    foreach check {setup hold} {
        set baseline [input LIBERTY_BASELINE]_${check}_endpoints.txt
        if {![file readable $baseline]} {
            fail "no baseline endpoints in $baseline"
        }
        set before [dict create]
        set handle [open $baseline]
        while {[gets $handle line] >= 0} {
            dict set before [lindex $line 1] [lindex $line 0]
        }
        close $handle
        set changes {}
        set handle [open ${prefix}_${check}_endpoints.txt]
        while {[gets $handle line] >= 0} {
            lassign $line slack end
            if {[dict exists $before $end]} {
                lappend changes [list [expr {$slack - [dict get $before $end]}] $end [dict get $before $end] $slack]
            }
        }
        close $handle
        if {[llength $changes] == 0} {
            fail "no endpoint in common with $baseline"
        }
        set changes [lsort -real -index 0 $changes]
        puts "liberty: $check of [llength $changes] endpoints against the baseline, largest losses"
        foreach change [lrange $changes 0 4] {
            lassign $change difference end old new
            puts [format "liberty:   %+.4f ns  %8.4f to %8.4f  %s" $difference $old $new $end]
        }
        lassign [lindex $changes end] difference end old new
        puts [format "liberty:   largest gain %+.4f ns at %s" $difference $end]
    }
}

# Write the figures last, so that make takes only a finished run
set summary [open $prefix.txt w]
puts $summary "revision $revision"
dict for {key value} $figures {
    puts $summary "$key $value"
}
close $summary
