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

# The detailed router left 798 violations on M2 to M4 in the south strip
# below bank 4 (x 540 to 570 um, y 30 to 70 um) where the global routes
# had no overflow (top-route-3): 3,104 nets crossed it, 856 of them passing
# through without a pin. Global route gets less of M2 to M4 there, so that
# nets passing through move up to M6 or round the corridor.
set_global_routing_region_adjustment {525 15 585 66} -layer M2 -adjustment 0.45
set_global_routing_region_adjustment {525 15 585 66} -layer M3 -adjustment 0.45
set_global_routing_region_adjustment {525 15 585 66} -layer M4 -adjustment 0.40
