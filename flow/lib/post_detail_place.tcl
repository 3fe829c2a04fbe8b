# SETUP REPAIR BEFORE THE TREE
# Placement alone resizes only for slew and load, which left a flop of the
# release engine driving 23 fF at x1 (-204 ps). Repair here, on ideal
# clocks, so that the tree is built on a placement that meets setup.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(RAU_FLOW)/lib/connect_supplies.tcl
