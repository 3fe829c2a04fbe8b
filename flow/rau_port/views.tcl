# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list \
    slow $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast $::env(BC_NLDM_LIB_FILES)] $corner]

foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_DB)

# In a functional mode, so that each pin's arcs relate to its own clock pin
# (in shift one clock reaches both), without port drivers and with the
# scan paths left free. Clocks are propagated, so every arc carries the
# routed tree's latency, which the top balances against.
set ::env(SIGNOFF_MODE) high
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
# Without an extraction, as for views taken at global route, the routes'
# estimate stands in, and before global route the placement's.
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name rau_port_$corner $::env(VIEW_DIR)/rau_port_$corner.lib

# ABSTRACT
# Every layer that the block uses is blocked whole, so the top routes over
# the partition on M7 alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rau_port.lef.new
}
