source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# SHIFT STEP ON THE GLOBAL ROUTES
# The tree step balances the register and lane trees to the core tree in
# shift with placement estimates (flow/rau_top/shift_balance.tcl). On the
# global routes, with clock nets on M6 and M7, the core tree arrives about
# 700 ps earlier than those estimates, while the delay chains, which are
# cells, do not move, so the scan inputs into the lane and register chains
# missed hold by up to 691.3 ps at SS (top-bal-9). This step, in a session
# of its own with the SDC read in shift, sets the chains again against the
# core tree on the global routes, and then repairs the hold misses left in
# shift. Sign-off's shift mode cuts the functional D paths within tclk
# (constraints/rau_top_shift.sdc, read here too), so that repair sees only
# shift paths: the scan inputs, SI and SE.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(RAU_SDC)
read_sdc $::env(RAU_SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing

proc shift_report {label} {
    foreach corner {slow fast} {
        set count 0
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
            incr count
        }
        puts [format "shift step %s: %s hold %.1f ps, %d endpoints below 0" \
            $label $corner [sta::worst_slack -corner $corner -min] $count]
    }
}
shift_report before

# The resizer places each new delay cell through the detailed placer,
# whose grid a first legalization sets up. Without it the placer stopped
# the session with a floating point exception in its macro check at the
# first delay cell added (top-shift-12).
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
source $::env(RAU_SHIFT_BALANCE_TCL)
shift_report "after the chains"

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -verbose

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
shift_report after
report_checks -corner slow -path_delay min -group_path_count 6 -fields {slew} -digits 1

set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "shift step: [llength $unguided] nets without global route guides, such as [lrange $unguided 0 4]"
}

source $::env(RAU_FLOW)/lib/connect_supplies.tcl
orfs_write_db $::env(FLOW_OUT)
