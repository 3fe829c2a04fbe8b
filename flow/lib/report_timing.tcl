source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# Clocks are propagated once the tree is built. Routed stages are timed on
# their extracted parasitics, read for each corner.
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
} else {
    estimate_parasitics -placement
}

source $::env(RAU_FLOW)/lib/timing_summary.tcl
