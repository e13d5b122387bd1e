# ============================================================================
# route.tcl : slice routing layers and capacities
# ============================================================================
# Sourced ahead of global routing (PRE_GLOBAL_ROUTE_TCL). Global routing runs
# without -allow_congestion, so any overflow left after its congestion
# iterations stops the flow before detailed routing.

# ---- layers -------------------------------------------------------------------
# Signals on M2 to M6, the tree on M4 to M6 where its wire model was taken.
set_routing_layers -signal M2-M6 -clock M4-M6

# ---- capacity -----------------------------------------------------------------
set_global_routing_layer_adjustment M2-M6 0.25

global_connect
