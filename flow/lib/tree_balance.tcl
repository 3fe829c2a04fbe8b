# CORE TREE BALANCE
# Shared by the tree step, on the placement estimate, and the balance
# stage on the global routes. Every sink of the core tree is measured at
# SS (a partition's clock pin counts with its view's internal latency),
# and each subtree whose latest sink is early is delayed, from the root
# down, one delay cell at a time at the subtree's input, towards a target
# set at a percentile of the sinks' arrivals. Sinks later than the target
# are left where they are. The caller sets ::delay_cell, ::lib_file,
# ::balance_prefix (the new cells' names), ::balance_max_cells (at one
# input) and ::inserted.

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
        while {$target - $latest > 0.75 * $step && $count < $::balance_max_cells} {
            set pin [sta_pin $iterm]
            set before [get_property $pin arrival_max_rise]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            set name $::balance_prefix[incr ::inserted]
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
