# CORE CLOCK BALANCE ON THE GLOBAL ROUTES
# The hand-built core tree is balanced in the tree step on placement
# estimates. On the global routes its wires came out 120 to 360 ps slower,
# unevenly: the trunk's 106 um hops took 33 to 67 ps of wire where the
# router detoured them over M5 and M6 in the crowded south strip, and the
# top's registers spread from 906 to 1,108 ps (runs top-grt-4 and
# top-final-1, flow/lib/clock_wires.tcl). This stage balances the tree
# again on the global routes (flow/lib/tree_balance.tcl). Nets over the
# slew or load limit on these routes are then repaired, and hold if
# RAU_GRT_HOLD_REPAIR is 1, and the changed nets are routed again
# incrementally.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt_route.odb
source $::env(RAU_FLOW)/lib/macro_clocks.tcl
source $::env(RAU_FLOW)/lib/clock_latency.tcl

# In high, with the tree built, on the global routes' parasitics.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set ::delay_cell [lindex [get_lib_cells $::env(RAU_CLOCK_DELAY_CELL)] 0]
set ::lib_file $::env(RAU_PORT_VIEWS)/rau_port_slow.lib
set ::balance_prefix clkbal_
set ::balance_max_cells $::env(RAU_GRT_BALANCE_MAX_CELLS)
set ::inserted 0

source $::env(RAU_FLOW)/lib/tree_balance.tcl

set root [[[$block findInst $::env(RAU_TREE_DRIVER)] findITerm Y] getNet]
set sorted [survey $root "before"]
set target [lindex $sorted [expr {int([llength $sorted] * $::env(RAU_GRT_BALANCE_PERCENTILE) / 100.0)}]]
puts [format "clock balance: target %.1f ps, the p%s of the sinks" $target $::env(RAU_GRT_BALANCE_PERCENTILE)]

# The resizer places each new cell through the detailed placer, whose
# grid a first legalization sets up (on a legal placement it moves
# nothing); without it insert_buffer stopped in the placer.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
balance $root 0.0 $target
puts "clock balance: $::inserted delay cells"

# SLEW AND LOAD ON THE GLOBAL ROUTES
# The flow's repair after global route visits every net and took over an
# hour here (top-grt-3). Only the nets whose slew or load is over the
# limit on the global routes are repaired, with the flow's margins. Clock
# nets are left to the tree.
source $::env(RAU_FLOW)/lib/violators.tcl
set report $::env(OBJECTS_DIR)/5_1_balance_violators.txt
lassign [repair_violating_nets $report] nets keep
puts "slew repair: [dict size $nets] nets over the slew or load limit, [dict size $keep] repaired, [expr {[dict size $nets] - [dict size $keep]}] clock nets left"
puts "slew repair: [dict size [violating_nets $report]] nets over the limit after the repair"

# HOLD AT THE BANK MEMORIES
# The bank memories' inputs from the partitions that still miss hold on
# these routes get delay cells sized from their slacks
# (flow/rau_top/memory_hold.tcl), ahead of the resizer's repair.
source $::env(RAU_FLOW)/rau_top/memory_hold.tcl
pad_memory_inputs fakeram_256x128 $::env(RAU_GRT_HOLD_CELL) $::env(RAU_GRT_HOLD_STEP) $::env(RAU_GRT_HOLD_MEMORY_MARGIN) holdpad

# HOLD
# With the tree balanced on these routes, hold is repaired to the flow's
# margin.
if {$::env(RAU_GRT_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
}

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
survey $root "after"

# Detailed routing follows the guides in the database: every net with two
# or more pins must have them after the incremental route.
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
    error "balance: [llength $unguided] nets without global route guides, such as [lrange $unguided 0 4]"
}

source $::env(RAU_FLOW)/lib/timing_summary.tcl
source $::env(RAU_FLOW)/lib/connect_supplies.tcl
orfs_write_db $::env(FLOW_OUT)
