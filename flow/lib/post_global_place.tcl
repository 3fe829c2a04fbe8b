source $::env(RAU_FLOW)/scan_stitch.tcl
source $::env(RAU_FLOW)/lib/connect_supplies.tcl
