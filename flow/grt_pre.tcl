source $::env(DMR_ROOT)/flow/flop_padding.tcl

# LAYER ADJUSTMENTS
# M2 and M3 held 45% of the global routes and most of the detailed router's violations,
# while M6 and M7 were under 10% used. Less capacity below moves long routes up.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25

# HOLD MARGIN
# Routed hold at FF came out worse than at global route, by up to 9 ps more of clock spread
# than the estimate held. From each endpoint's measured change on release 1.0's layout, a
# margin of 7 ps here leaves about 4 routed misses of at most 0.4 ps, against 8 of up to
# 1.4 ps at the tree stage's 5 ps, for about 460 more hold buffers (run record *Routed
# wires against their estimates*, What the margins cost). The tree stage keeps 5 ps.
set ::env(HOLD_SLACK_MARGIN) 7
