# SHIFT BALANCE
# Sourced by the shift hold pass, in its own session with the SDC read in
# shift. In shift every tree takes tclk through its test mux. The core tree
# is long and the register and lane trees short, so the register port's
# data into the core tree missed hold by up to 613 ps at 704 endpoints
# (top-cts-2). Here the tclk input of the register and detector test
# muxes and of each lane test mux is delayed until its tree's sinks meet the core tree's
# registers at their early arrival, where hold binds. The functional
# clocks do not pass these cells. The lanes count each partition's lane
# pin plus the partition's own latency from its fast view. The wire from
# tclk to the test muxes is then kept from later repair, which would
# otherwise buffer it again as a plain signal in the functional modes.
# The shift step after the global route balance (flow/rau_top/grt_shift.tcl)
# sources this file again, and the chains then lose or gain cells against
# the core tree on its global routes.
# Balanced once in the tree step's session instead, with a probe clock in
# the functional SDC, the lane pins read 130 ps earlier than in shift, and
# the shift hold pass then needed 8,106 buffers (top-cts-4).

# Clock sinks below a net, through buffers, inverters, delay cells and
# clock gates: {pin offset} pairs, a partition's clock pin with the latency
# that its view gives.
proc shift_sinks {net lane_latency} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            if {[[$iterm getMTerm] getName] eq "lclk"} {
                lappend sinks [list [get_pins [$inst getName]/lclk] $lane_latency]
            }
        } elseif {[regexp {^(BUF|INV|HB|ICG|NAND2)} $master_name]} {
            set output [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[shift_sinks $next $lane_latency]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 0.0]
        }
    }
    return $sinks
}

proc shift_arrival {sinks} {
    set total 0.0
    foreach sink $sinks {
        lassign $sink pin offset
        set total [expr {$total + [get_property $pin arrival_min_rise] + $offset}]
    }
    return [expr {$total / [llength $sinks]}]
}

# Delay cells already in a tree's chain, nearest the mux first.
proc chain_cells {name root} {
    set cells {}
    set iterm [sta::sta_to_db_pin $root]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match "shiftdelay_${name}_*" [$inst getName]]} {
            break
        }
        lappend cells $inst
        set iterm [$inst findITerm A]
    }
    return $cells
}

# Run again on a database that has the chains (the shift step after the
# global route balance), a tree that now arrives late loses cells from the
# mux end of its chain, and one that arrives early gains them.
proc shift_delay {name root sinks target} {
    set block [ord::get_db_block]
    set cell [lindex [get_lib_cells $::env(RAU_SHIFT_DELAY_CELL)] 0]
    set arrival [shift_arrival $sinks]
    set start $arrival
    set removed 0
    set step 40.0
    set cells [chain_cells $name $root]
    while {$arrival - $target > $step / 2.0 && [llength $cells]} {
        set inst [lindex $cells 0]
        set inst_name [$inst getName]
        foreach term {A Y} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        remove_buffers [get_cells [string map {[ \\[ ] \\]} $inst_name]]
        if {[$block findInst $inst_name] ne "NULL"} {
            error "shift balance: $inst_name was not removed"
        }
        incr removed
        set before $arrival
        set arrival [shift_arrival $sinks]
        set step [expr {max($before - $arrival, 5.0)}]
        set cells [chain_cells $name $root]
    }
    set count 0
    set serial 0
    set step 40.0
    while {$target - $arrival > $step / 2.0 && $count < 40} {
        set box [[sta::sta_to_db_pin $root] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]
        while {[$block findInst shiftdelay_${name}_$serial] ne "NULL"} {
            incr serial
        }
        insert_buffer -buffer_cell $cell -load_pins [list $root] -location [list $x $y] \
            -buffer_name shiftdelay_${name}_$serial -net_name shiftdelay_${name}_${serial}_net
        incr count
        set before $arrival
        set arrival [shift_arrival $sinks]
        set step [expr {max($arrival - $before, 5.0)}]
    }
    puts [format "shift balance: %s %d delay cells added, %d removed, %.1f ps (%.1f before) against %.1f ps" \
        $name $count $removed $arrival $start $target]
}

# Nets from the tclk pin to the test muxes' tclk inputs.
proc tclk_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set todo [list [[$block findBTerm tclk] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc mux_output {mux} {
    return [[[[ord::get_db_block] findInst $mux.u_nand_out] findITerm Y] getNet]
}

set fast_view [lindex [glob $::env(RAU_PORT_VIEWS)/rau_port_fast.lib] 0]
set channel [open $fast_view]
set text [read $channel]
close $channel
set start [string first {pin("lclk")} $text]
set arc [string first min_clock_tree_path $text $start]
if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("\s*([-0-9.eE]+)} $text -> lane_latency]} {
    error "shift balance: no min_clock_tree_path for lclk in $fast_view"
}

set core_sinks [shift_sinks [mux_output u_clocks.u_core_test_mux] $lane_latency]
set target [shift_arrival $core_sinks]
puts [format "shift balance: %d core tree sinks at %.1f ps from tclk" [llength $core_sinks] $target]
set trees [list [list register u_clocks.u_reg_test_mux] [list detector $::env(RAU_DETECTOR_MUX)]]
for {set port 0} {$port < 8} {incr port} {
    lappend trees [list lane$port "u_clocks.g_lane\\\[$port\\\].u_lane_test_mux"]
}
foreach tree $trees {
    lassign $tree name mux
    set sinks [shift_sinks [mux_output $mux] $lane_latency]
    set root [get_pins $mux.u_nand1/A]
    if {[llength $root] != 1 || ![llength $sinks]} {
        error "shift balance: tree $name has [llength $root] roots and [llength $sinks] sinks"
    }
    shift_delay $name $root $sinks $target
}
set nets [tclk_nets]
foreach net $nets {
    $net setDoNotTouch 1
}
puts "shift balance: [llength $nets] tclk nets kept from repair"
