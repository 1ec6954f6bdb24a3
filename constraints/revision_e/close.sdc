# Layout closure, revision E

# Read sign-off's functional mode, then the layout's port targets
source [file join [file dirname [info script]] .. revision_d func.sdc]
source [file join [file dirname [info script]] layout_ports.sdc]
