# Bragg layout settings, revision D

D_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Revision C's settings
# Revision D keeps revision C's outline, pins, straps, bands and clock tree,
# so it starts from revision C's settings and sets only what differs.
include $(D_SCRIPTS)../revision_c/config.mk

# Repair
D_SETUP_SLACK_MARGIN ?= 0.08
export SETUP_SLACK_MARGIN = $(D_SETUP_SLACK_MARGIN)

# Placement
# The ready path from rst_n is laid out between its pins after global placement.
export POST_GLOBAL_PLACE_TCL = $(D_SCRIPTS)global_place.tcl

# Scan outputs
# Revision D's repair leaves the scan outputs' gates as they are, and its
# ports keep buffers of their own, which held cells would refuse.
export SCAN_OUTPUTS_KEEP = 0

# Clock tree
# Revision C's tree from its inverter root, with timing repaired after it.
# The input pins keep revision C's gate area, from a table generated from
# revision C's abstract.
export POST_CTS_TCL  = $(D_SCRIPTS)cts_repair.tcl
export PORT_GATES_B  = $(abspath $(D_SCRIPTS)../../signoff/bragg_d.pin_gates.csv)
