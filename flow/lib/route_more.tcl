source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(FLOW_DB)

# ROUTE CONTINUATION
# The router starts again from the wires that the first detailed route
# left. Its first iteration rips up and reroutes every region once more, so
# a split costs about one iteration against a single run.
set iterations $::env(RAU_ROUTE_MORE_END_ITERATION)
if {$iterations < 0} {
    write_db $::env(FLOW_OUT)
    exit
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_more.rpt \
    -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5

check_antennas -report_file $::env(REPORTS_DIR)/drt_more_antennas.log
if {![design_is_routed]} {
    error "route continuation: the design has unrouted nets"
}
write_db $::env(FLOW_OUT)
