# Repair options of revision D's closure

source [file join [file dirname [info script]] eco_repair.tcl]

# laypnr weighs each repair step's area against the slack that it gains on
# the worst path, and revision D's worst path in its timer is the ready
# output, which no repair may touch, so the stage stopped with two
# endpoints 0.05 ns short. A price of 20 lets it finish them.
set_opt_config -area_per_period 20
