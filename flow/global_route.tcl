# Routing layer shares and repair margins for global routing

# Leave most of Metal2 to pin access, because crowding it slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Overfix slew and capacitance at global route, because detailed routes run longer. Without a margin, run r03
# ended with 43 output buffers over their 300 fF limit and 14 SRAM data pins over their slew limit. With 20%, run
# r05 still read 2.59 ns of slew against 2.51 on a net that global routing had held under 2.01, so 35% is used.
set ::env(CAP_MARGIN) 35
set ::env(SLEW_MARGIN) 35
