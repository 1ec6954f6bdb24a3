# Layout closure, revision D

# Read sign-off's functional mode, then the layout's port targets
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] layout_ports.sdc]
