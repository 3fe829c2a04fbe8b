# CORE CLOCK BALANCE ON THE GLOBAL ROUTES
# The hand-built core tree is balanced after the tree step on placement
# estimates. On the global routes its wires came out 120 to 360 ps slower,
# unevenly: the trunk's 106 um hops took 33 to 67 ps of wire where the
# router detoured them over M5 and M6 in the crowded south strip, and the
# top's registers spread from 906 to 1,108 ps (runs top-grt-4 and
# top-final-1, flow/lib/clock_wires.tcl). This stage reads the global
# routes, measures every sink of the core tree at SS (a partition's clock
# pin counts with its view's internal latency), and delays each subtree
# whose latest sink is early, from the root down, one delay cell at a time
# at the subtree's input, towards a target set at a percentile of the
# sinks' arrivals. Sinks later than the target are left where they are.
# Nets over the slew or load limit on these routes are then repaired, and
# hold if RAU_GRT_HOLD_REPAIR is 1, and the changed nets are routed again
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
set ::inserted 0

# The STA pin of a database pin. Netlist names keep their escapes in the
# database only for some instances.
proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]
    if {[string first "\\\[" $name] < 0} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

# A clock cell passes the clock on: a buffer or a clock gate.
proc output_term {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return GCLK
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
        return Y
    }
    return ""
}

# Latest and earliest effective arrival below a net, in ps at SS. A
# partition's clock pin counts with the latency behind it.
proc measure {net} {
    set latest -1e9
    set earliest 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [output_term $inst]
        if {$output ne ""} {
            lassign [measure [[$inst findITerm $output] getNet]] child_latest child_earliest
            dict set ::subtree [$inst getName] [list $child_latest $child_earliest]
        } elseif {[is_clock_pin $iterm]} {
            set arrival [get_property [sta_pin $iterm] arrival_max_rise]
            if {[[$inst getMaster] getName] eq "rau_port"} {
                set arrival [expr {$arrival + [view_latency $::lib_file [[$iterm getMTerm] getName]]}]
            }
            lappend ::arrivals $arrival
            set child_latest $arrival
            set child_earliest $arrival
        } else {
            continue
        }
        set latest [expr {max($latest, $child_latest)}]
        set earliest [expr {min($earliest, $child_earliest)}]
    }
    return [list $latest $earliest]
}

proc survey {root label} {
    set ::subtree [dict create]
    set ::arrivals {}
    lassign [measure $root] latest earliest
    set sorted [lsort -real $::arrivals]
    set count [llength $sorted]
    set line [format "clock balance %s: %d sinks, %.1f to %.1f ps" $label $count $earliest $latest]
    foreach percent {1 5 50 95 99} {
        append line [format ", p%d %.1f" $percent [lindex $sorted [expr {int($count * $percent / 100.0)}]]]
    }
    puts $line
    return $sorted
}

# From the root down: a subtree whose latest sink is early by more than
# three quarters of a delay cell gets delay cells at its input until it
# is not, and its children are then judged with that delay added. With
# half a cell, and a first guess of 20 ps where a cell gave 40 to 60,
# subtrees passed the target by up to 50 ps, and the latest register
# arrived 663 ps after the mux against a target of 603 ps (top-bal-11).
proc balance {net offset target} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [output_term $inst]
        if {$output eq "" || ![dict exists $::subtree [$inst getName]]} {
            continue
        }
        set latest [expr {[lindex [dict get $::subtree [$inst getName]] 0] + $offset}]
        set added 0.0
        set step 40.0
        set count 0
        while {$target - $latest > 0.75 * $step && $count < $::env(RAU_GRT_BALANCE_MAX_CELLS)} {
            set pin [sta_pin $iterm]
            set before [get_property $pin arrival_max_rise]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            set name clkbal_[incr ::inserted]
            insert_buffer -buffer_cell $::delay_cell -load_pins [list $pin] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
            set step [expr {[get_property $pin arrival_max_rise] - $before}]
            incr count
            set latest [expr {$latest + $step}]
            set added [expr {$added + $step}]
            # Ahead of a long wire, a delay cell can speed the pin up, since
            # the wire then drives its smaller input: the cell stays, and
            # this input takes no more.
            if {$step < 1.0} {
                puts [format "clock balance: a delay cell at %s gave %.1f ps" [get_full_name $pin] $step]
                break
            }
        }
        balance [[$inst findITerm $output] getNet] [expr {$offset + $added}] $target
    }
}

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
proc violating_nets {file} {
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set nets [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net_name [[[[ord::get_db_block] findBTerm $name] getNet] getName]
            set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
        } else {
            error "slew repair: no pin or port $name from the violator report"
        }
        if {[llength $net]} {
            dict set nets [get_full_name $net] $net
        }
    }
    close $channel
    return $nets
}
set report $::env(OBJECTS_DIR)/5_1_balance_violators.txt
set nets [violating_nets $report]
set repaired 0
set clock_nets 0
set keep [dict create]
dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        incr clock_nets
        continue
    }
    dict set keep [$db_net getName] 1
    incr repaired
}

# repair_design visits every net, and took over an hour for all of them
# here; rsz::repair_net_cmd on the violators alone took 45 minutes. With
# every other signal net held untouched, repair_design took 20 (trial on
# top-grt-8).
set held {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isDoNotTouch] && ![dict exists $keep [$db_net getName]]} {
        $db_net setDoNotTouch 1
        lappend held $db_net
    }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach db_net $held {
    $db_net setDoNotTouch 0
}
puts "slew repair: [dict size $nets] nets over the slew or load limit, $repaired repaired, $clock_nets clock nets left"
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
