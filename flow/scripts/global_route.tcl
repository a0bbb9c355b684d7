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

# Skip the stock repair after global routing
# After the tree, the repair worked on 956 setup endpoints for about an hour
# in the first full pass: the clock tree's 5% derate takes 30 to 40 ps from
# allocator paths that placement had closed at zero margin, and the flow's
# two-corner session adds false AXI misses. Repeated on global-route
# parasitics it would take as long again. The first pass therefore routes
# without it and lets sign-off time the routed layout; placement is to keep
# a setup margin for the tree instead.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
