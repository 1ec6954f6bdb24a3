# Port constraints of revision D for layout, late budgets of the reset from the reference register

# These are revision D's port constraints for layout, with one change: the
# late budgets of rst_n and s_axis_tready count from the late clock arrival
# at the reference register that sign-off's port budgets count from, not
# from the mean arrival. Sign-off times rst_n from that register's late
# arrival, with the on-chip variation of its clock path. In revision D's
# layout of the reset mends the layout met the paths from rst_n into the
# table-write registers, which take the pin on their data inputs, where
# sign-off read them 0.020 ns above zero, under the plan's 0.044 ns (runs
# record "Reset mends"). The ready path from rst_n to s_axis_tready keeps
# its 0.678 ns, since both of its late budgets move by the same amount.

# Repair the west inputs' hold against the specification's earliest arrival
# Revision B's target of -0.25 ns put about 1 ns of delay behind the west
# input buffers, which the 112.64 MHz setup window cannot spare. Layout
# repairs these inputs' hold against the specification's 0 ns, as sign-off
# times them.
set_input_delay {*}$outside -min 0.0 $west_inputs

# Time the scan controls from the pin edge
# Functional mode holds scan_en and test_mode by case analysis, and shift
# mode gives them 29.7 ns at 25 MHz. Layout times them in the functional
# clock with no outside delay, so that repair builds their trees for a
# budget tighter than shift mode's without buffering a static net for the
# west interface's 3.9 ns.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]

# Time the ready path's ports from the reference register as a number
# The layout's timer gives the reference register's clock its on-chip
# variation at both ends of the path from rst_n to s_axis_tready, which
# reads the path about 0.45 ns worse than sign-off at the slow corner, and
# its repair then stops on a path whose cells it may not touch. Once the
# tree is built, the late budgets of these two ports count from the
# reference register's late arrival as a number, and the early ones from
# the fast corner's mean arrival, which leaves the path its 0.678 ns. A
# session with one corner takes that corner's figures.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[lsearch -exact $outside -reference_pin] < 0} {
        error "the port budgets name no reference register: $outside"
    }
    set reference [get_pins [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]]
    set late_reference [get_property $reference arrival_max_rise]
    set early_mean [mean_clock_arrival clk fast]
    set_input_delay -clock clk -max [expr {4.0 + $late_reference}] [get_ports rst_n]
    set_input_delay -clock clk -min $early_mean [get_ports rst_n]
    set_output_delay -clock clk -max [expr {3.9 - $late_reference}] [get_ports s_axis_tready]
    set_output_delay -clock clk -min [expr {-$early_mean}] [get_ports s_axis_tready]
}
