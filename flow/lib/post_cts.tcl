source $::env(RAU_FLOW)/lib/macro_clocks.tcl
attach_macro_clocks
attach_root_registers

if {[info exists ::env(RAU_CLOCK_BALANCE_TCL)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(RAU_CLOCK_BALANCE_TCL)
}

# REPAIR AFTER THE TREE
# The SDC is read again with the tree built, so that port budgets count
# from the registers' mean clock arrival, and timing is repaired here for
# setup and hold at both corners. SDC_FILE is gone by this stage, hence
# RAU_SDC.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(RAU_SDC)
estimate_parasitics -placement

# Every scan flop's SI sits a short wire from the previous flop, often on
# another leaf of the tree, so most chain links need hold delay. The
# platform bars the HB delay cells with every other xp cell, so they are
# freed here, and the buffer budget is raised above the default 20%.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 40 -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RAU_FLOW)/lib/connect_supplies.tcl
