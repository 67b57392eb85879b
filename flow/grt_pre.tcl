source $::env(DMR_ROOT)/flow/flop_padding.tcl

# LAYER ADJUSTMENTS
# M2 and M3 held 45% of the global routes and most of the detailed router's violations,
# while M6 and M7 were under 10% used. Less capacity below moves long routes up.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25
