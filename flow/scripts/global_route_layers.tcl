# Global route capacities

# Leave more room on Metal2 and Metal3 for the detailed router. Set only here,
# because the placer reads the same figures and would spread cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep the repair after global routing off the row banks' address nets
source [file join [file dirname [info script]] address_nets.tcl]
hold_address_nets 1
