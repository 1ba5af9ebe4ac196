# =============================================================================
# routing.tcl : dsb_top routing layers and global-route capacity
# =============================================================================

set_routing_layers -signal Metal1-TopMetal1

# Capacity kept back on the lower layers for the detailed route. The spine
# carries every partition's interface along its length, so the shares are
# kept small. Placement reads them too, to leave room for the routes.
set_global_routing_layer_adjustment Metal2    0.1
set_global_routing_layer_adjustment Metal3    0.1
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.05
