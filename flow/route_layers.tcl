# ============================================================================
# route_layers.tcl    global routing capacity for the routing stage
# ============================================================================

# At the placement's reserve of 0.3, a track over on some edges in the gaps
# between macros remained, which detailed routing cleared. The reserve is
# lowered for the routing stage so that global routing ends with no edge
# over capacity, and detailed routing confirms it.
set_global_routing_layer_adjustment Metal2-Metal5 $::env(ROUTE_LAYER_ADJUSTMENT)
