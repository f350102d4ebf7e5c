# Routing layer shares for global routing

# Leave most of Metal2 to pin access, because crowding it slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
