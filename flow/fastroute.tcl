# Routing layers for placement

# Limit signals to Metal2 to Metal5, since TopMetal1 carries the supply straps and TopMetal2 the top level
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve a uniform share during placement, and the per-layer shares only at global routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
