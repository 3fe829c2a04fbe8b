source $::env(RAU_FLOW)/scan_stitch.tcl

if {[info exists ::env(RAU_CLOCK_CELLS_TCL)]} {
    source $::env(RAU_CLOCK_CELLS_TCL)
}

# SCAN ENABLE TREE
# The flow's mode holds scan_en at 0, so the resizer would leave its
# several thousand loads on the one port net. Free it in this session and
# let repair_design buffer it by placement.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

source $::env(RAU_FLOW)/lib/connect_supplies.tcl
