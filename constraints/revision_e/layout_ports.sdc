# Port constraints of revision E for layout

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

# Time the ready path's ports from the mean arrival as a number
# The layout's timer gives the reference register's clock its on-chip
# variation at both ends of the path from rst_n to s_axis_tready, which
# reads the path about 0.45 ns worse than sign-off at the slow corner, and
# its repair then stops on a path whose cells it may not touch. Once the
# tree is built, the late budgets of these two ports and the early budget
# of s_axis_tready count from the mean arrival as a number, the slow
# corner's for the late budgets and the fast corner's for the early one,
# which leaves the path its 0.678 ns. A session with one corner takes
# that corner's mean for both.
# The earliest arrival of rst_n keeps the block's reference register, as
# sign-off times it. Revision D gave it the fast corner's mean as a number,
# which the layout's two-corner session also put against the slow corner's
# later clock at the reset synchronizer, and hold repair then laid five
# delay cells ahead of the synchronizer for a removal miss that sign-off
# does not see (runs record "Revision E reset synchronizer").
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set late_mean [mean_clock_arrival clk slow]
    set early_mean [mean_clock_arrival clk fast]
    set_input_delay -clock clk -max [expr {4.0 + $late_mean}] [get_ports rst_n]
    set_output_delay -clock clk -max [expr {3.9 - $late_mean}] [get_ports s_axis_tready]
    set_output_delay -clock clk -min [expr {-$early_mean}] [get_ports s_axis_tready]
}
