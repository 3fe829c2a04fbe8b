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


# CLOCK LAYERS
# On M4 and M5 the core tree's trunk hops were detoured round the south
# strip (a 106 um hop took 85 um of M5 and 88 um of M6, top-final-1), so
# that its wires, which do not speed up at FF as cells do, gave the tree
# 250 ps more skew at FF than at SS. Clock nets are routed on the low
# resistance pair above (MIN_CLK_ROUTING_LAYER).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK RULES
# The tree builder's latency buffers for the lane clocks sit in a stack
# at the north edge, between two partitions, and their few-micron nets
# carry the tree's non-default rule. Global route gave one of them a
# usage of 200 on a GCell edge with room for 24 in two passes
# (delaynet_0_lclk2 in top-grt-12's first try, delaynet_0_lclk3 in the
# second), and kept that overflow to its last iterations. The rules are
# taken off every net, so clock nets route with the default width and
# spacing on M6 and M7.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "clock rules: non-default rule taken off $ruled nets"
