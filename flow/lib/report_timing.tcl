source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# Clocks are propagated once the tree is built. The final stage is timed on
# its extracted parasitics, read for each corner, and the route stages on
# the global routes.
set stage [file rootname [file tail $::env(FLOW_DB)]]
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
} elseif {[string index $stage 0] == 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

source $::env(RAU_FLOW)/lib/timing_summary.tcl
