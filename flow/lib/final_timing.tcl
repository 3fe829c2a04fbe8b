# The stock report reads the SPEF for one corner only, which left fast
# hold a few ps off sign-off's, so read it for each.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(RAU_FLOW)/lib/timing_summary.tcl
