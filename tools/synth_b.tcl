# Block synthesis on the updated kit

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, the cells first and the memories last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Read wires and cell sizes
foreach view $::env(SYNTH_LEFS) {
    read_lef $view
}

# Bar the cells that layout bars, the instantiated clock gate aside, and the
# cells that the updated kit bans
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $::env(SYNTH_DONT_USE)]

# Read the design
set list [open $::env(SYNTH_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top $top -parameter NUM_SOLVERS=$::env(NUM_SOLVERS) {*}$files

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by unit, optimized across the borders
set_keep_hierarchy -all -across

# Constrain as layout does
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the tree must not shorten input paths.
set_clock_latency 0 [get_clocks clk]

# Keep the instantiated clock gates, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Build
synthesize -stages $out/stages

# Write the netlist and the equivalence reference
write_netlist -flat -paths $::env(SYNTH_NETLIST)
write_register_record -flat $out/registers.tsv
write_reference -findings $out/reference.found $out/reference.v

# Report the whole
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Report the worst path into each unit, clock gates aside
set units {}
foreach cell [get_cells *] {
    if {[regexp {^([^/]+)/} [get_full_name $cell] -> unit] && ![string match *_gate $unit]} {
        dict set units $unit 1
    }
}
foreach report {unit_slack unit_paths} {
    set handle [open $out/$report.txt w]
    puts $handle "whole design"
    close $handle
}
report_checks -path_count 1 -format end >> $out/unit_slack.txt
report_checks -path_count 1 >> $out/unit_paths.txt
foreach unit [lsort [dict keys $units]] {
    foreach report {unit_slack unit_paths} {
        set handle [open $out/$report.txt a]
        puts $handle "unit $unit"
        close $handle
    }
    report_checks -to [get_cells $unit/*] -path_count 1 -format end >> $out/unit_slack.txt
    report_checks -to [get_cells $unit/*] -path_count 1 >> $out/unit_paths.txt
}
