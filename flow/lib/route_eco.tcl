source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# ROUTE ECO
# Setup is repaired on the detailed routes by threshold-voltage swaps
# alone. A swap keeps the cell's outline and pins, so every wire stays and
# no cell moves. The ECO does not insert buffers: on a routed database the
# router stopped with DRT-1231 (a pin without access point) on nets that
# the ECO had not touched, even with nothing changed, and clearing the
# wires around such a pin and routing again left thousands of violations
# in a trial on the partition.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

proc eco_summary {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
eco_summary before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$inst getLocation] [$master getWidth] [$master getHeight] [$master getName]]
}

# A swap marks its nets for the global router, which must be started, or
# the swap crashes in the router's callback.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# SAME CELLS, SAME PLACES
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "route ECO: new instance $name"
    }
    set master [$inst getMaster]
    lassign [dict get $before $name] location width height
    if {$location ne [$inst getLocation] || $width != [$master getWidth] || $height != [$master getHeight]} {
        error "route ECO: $name moved or changed its outline"
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "route ECO: instances removed"
}
eco_summary after

# SWAPS ON A FRESH COPY
# The router's callback drops the detailed wire of every net that a swap
# touches, which left 1,147 nets open in the sixth pass (top-final-3). The
# swaps are made again on a fresh copy of the routed database, which has
# no callbacks, and the copy is written.
set swaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $before [$inst getName]] 3]} {
        lappend swaps [$inst getName] $master
    }
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(FLOW_DB)
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
puts "route ECO: [expr {[llength $swaps] / 2}] cells swapped on the routed copy"

source $::env(RAU_FLOW)/lib/unrouted_nets.tcl
require_routed $routed_block "route ECO"
odb::write_db $routed $::env(FLOW_OUT)
