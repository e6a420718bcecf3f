# ============================================================================
# global_route.tcl
# Routing layers and capacity before global routing
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------
# With no adjustment, M2 overflowed by a track at the mouth of the pin
# channel shared by the third and fourth register files, while M4 and M6
# ran at 29% and 24%. M2 also carries the rails and most pin access, so it
# is cut most and its horizontal wires move up to M4 and M6. The upper
# layers keep some room for the detailed router.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
