# ==============================================================================
# global_route.tcl
# Routing resources for global routing
# ==============================================================================

# Signals on M2 to M7 and the tree on M4 to M7. M8 and M9 carry only the
# power grid, so they are left out of both.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# A quarter of each layer is kept back for pin access and the detailed
# router's detours.
set_global_routing_layer_adjustment M2-M7 0.25
