# Port hold target of revision D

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
