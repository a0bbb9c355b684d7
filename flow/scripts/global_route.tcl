# Global route layers

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve capacity by layer
# M2 and M3 carry the cell pins and most of the demand, while M5 to M7 stay
# nearly empty, so more of M2 and M3 is kept back for detailed routing.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
