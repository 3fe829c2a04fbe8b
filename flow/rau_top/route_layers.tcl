# GLOBAL ROUTE CAPACITY
# The platform reserves a quarter of every layer's tracks. The top's
# east-west traffic crosses the bank row's macro columns, over which only
# M6 runs east-west, and the south strip; with the stock reserve global
# route kept 42,000 units of horizontal overflow on the final floorplan's
# placement, and with these reserves 7,600 (trials on top-place-13).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

