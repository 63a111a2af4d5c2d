# global routes with room for pin access
# The first routing pass of run r07 left most of its markers on M2 (7,650 end-of-line keep-outs and 5,788 rechecks),
# where the pins of the dense rows are reached, while global routing used only a third of M2. The global routes are
# made again with less of M2 and M3 given to them, so that longer wires move up and the pins keep their tracks.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
global_route -congestion_iterations 30 -verbose
