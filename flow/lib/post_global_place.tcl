# The partial blockages that cap the placer's density (flow/rau_top/
# place_density.tcl) serve global placement only: the detailed placer
# reads them as hard, and failed its row check on the tap cells under them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

source $::env(RAU_FLOW)/scan_stitch.tcl

if {[info exists ::env(RAU_CLOCK_CELLS_TCL)]} {
    source $::env(RAU_CLOCK_CELLS_TCL)
}

# TEST CONTROL BUFFERING
# The flow's mode holds the test controls constant, so the resizer would
# leave their thousands of loads on the port nets. Free them in this
# session and buffer them by placement.
foreach port $::env(RAU_TEST_PORTS) {
    unset_case_analysis [get_ports $port]
}
if {[info exists ::env(RAU_SCAN_ENABLE_TCL)]} {
    source $::env(RAU_SCAN_ENABLE_TCL)
}
estimate_parasitics -placement
repair_design

source $::env(RAU_FLOW)/lib/connect_supplies.tcl
