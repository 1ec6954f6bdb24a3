# Global route set-up

source [file join [file dirname [info script]] route_layers.tcl]

# Give Metal2 and Metal3 more tracks beside the west pins
# The input bus leaves the pin column on them and overflowed there by one
# or two tracks at the placement's adjustments.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45

# Keep the hold repair to the long delay cells
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
