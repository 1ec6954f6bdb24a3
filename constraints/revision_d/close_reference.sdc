# Layout closure of revision D, late budgets of the reset from the reference register

# Read sign-off's functional mode, then the layout's port targets whose late
# budgets of rst_n and s_axis_tready count from the reference register
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] layout_ports_reference.sdc]
