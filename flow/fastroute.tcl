# Placement sees this uniform derating. Routing sets its own per layer before
# global routing (route_layers.tcl), because the placer inflates cells by it.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
