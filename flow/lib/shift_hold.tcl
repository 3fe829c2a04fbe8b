source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# SHIFT HOLD
# The tree step repairs in high, where case analysis holds the scan ports,
# so the shift paths from scan_in and scan_en are repaired here, in a
# session of their own, since the SDC's port delays cannot be set again
# against another clock in one session.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {[info exists ::env(RAU_SHIFT_BALANCE_TCL)]} {
    source $::env(RAU_SHIFT_BALANCE_TCL)
    estimate_parasitics -placement
}
# A level may leave its shift hold misses open (RAU_SHIFT_HOLD_REPAIR = 0):
# the top's cross-tree paths in shift kept about 130 ps of derate between
# early and late clocks after the balance, and the repair's 8,106 buffers
# could not all be legalized (top-cts-4).
if {![info exists ::env(RAU_SHIFT_HOLD_REPAIR)] || $::env(RAU_SHIFT_HOLD_REPAIR)} {
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(RAU_FLOW)/lib/connect_supplies.tcl

foreach corner {slow fast} {
    puts [format "SHIFT HOLD %s %.1f ps" $corner [sta::worst_slack -corner $corner -min]]
}
write_db $::env(FLOW_OUT)
