set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it is derated most. Metal5 is shared with the power straps, the bus and the
# clock trunks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock trunks keep to Metal4 and Metal5, which the tree step set only for its own session. Leaf nets route as
# signals, down to the register pins.
set_routing_layers -clock Metal4-Metal5
