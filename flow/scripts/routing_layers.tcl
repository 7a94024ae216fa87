# signals and clocks on Metal2 to Metal5, Metal1 for pin access only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept light because crowding it slows detailed routing most.
# Metal5 at 0.15 left one overflow after 50 extra iterations in run final-10,
# in one cell above the south row of history SRAMs, so it keeps 0.1.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
