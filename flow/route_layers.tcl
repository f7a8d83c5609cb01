# ==============================================================================
# route_layers.tcl  Routing layers and global-route capacity
# ==============================================================================
# Signals on Metal1 to Metal5, clocks from Metal2. Detailed routing on this
# kit slows most where Metal2 is crowded, so the global route leaves more of
# Metal2 and Metal3 for pin access and the via stacks of the rails.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
