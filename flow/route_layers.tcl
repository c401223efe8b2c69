# Metal2 carries the cells' pin access and crowds first, so it is derated most.
# Above Metal3 a derating of 0.15 left ten gcells of overflow in the north
# channel's filter (run t1 with timing-driven placement), and 0.1 clears them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
