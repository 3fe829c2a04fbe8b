source $::env(RAU_ROOT)/scripts/flat_read.tcl

# A database without a tree is measured on its unbuffered clock nets.
set_propagated_clock [all_clocks]
sta::find_timing 1

# CLOCK NETWORK WALK
# A pin with a clock-to-output arc or a timing check and no way on is a
# sink. A clock gate's clock pin leads on, so it is part of the tree.
proc sinks_from {root} {
    set found {}
    set visited [dict create]
    set queue [list $root]
    for {set next_index 0} {$next_index < [llength $queue]} {incr next_index} {
        set vertex [lindex $queue $next_index]
        set onward {}
        set checked 0
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            switch [$edge role] {
                wire - combinational {
                    if {![$edge is_disabled_constant]} {
                        lappend onward [$edge to]
                    }
                }
                "Reg Clk to Q" - "Latch En to Q" - setup - hold {
                    set checked 1
                }
            }
        }
        $edges finish
        if {[llength $onward] == 0} {
            if {$checked} {
                lappend found $vertex
            }
            continue
        }
        foreach next $onward {
            set name [sta::get_full_name [$next pin]]
            if {![dict exists $visited $name]} {
                dict set visited $name 1
                lappend queue $next
            }
        }
    }
    return $found
}

# SINK ARRIVALS
# A macro with no clock-to-output arc is taken on the rising edge.
proc active_transition {vertex} {
    set edges [$vertex out_edge_iterator]
    set transition rise
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $transition
}

# The mean of the early and late arrival, so that the derates cancel, keyed
# by the source clock and its edge.
proc clock_arrivals {vertex transition} {
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {(\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
                continue
            }
            dict lappend times [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]] [$path arrival]
        }
        $paths finish
    }
    set found {}
    dict for {edge values} $times {
        dict set found $edge [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $found
}

# {sink latency} pairs in ps
proc insertion {root_pin} {
    set root [lindex [[sta::get_port_pin_error pin $root_pin] vertices] end]
    set root_times [dict merge [clock_arrivals $root fall] [clock_arrivals $root rise]]
    set found {}
    foreach sink [sinks_from $root] {
        set transition [active_transition $sink]
        set times [clock_arrivals $sink $transition]
        if {![dict size $times]} {
            error "clock_tree: no propagated clock arrival at [sta::get_full_name [$sink pin]]"
        }
        if {[dict size $times] > 1} {
            error "clock_tree: [sta::get_full_name [$sink pin]] is reached by [join [dict keys $times] {, }]"
        }
        set edge [lindex [dict keys $times] 0]
        if {![dict exists $root_times $edge]} {
            error "clock_tree: no arrival of [join $edge] at the root [sta::get_full_name [$root pin]]"
        }
        set latency [expr {1e12 * ([dict get $times $edge] - [dict get $root_times $edge])}]
        lappend found [sta::get_full_name [$sink pin]] $latency
    }
    return $found
}

# ROOTS
# The core clock counts from the glitch-free mux's output, lane clocks from
# their pins. The partition alone counts from its own clock pins.
set limits {core {600 100} lane {350 80}}  ;# insertion and skew in ps
if {$level eq "rau_top"} {
    set roots [list core {u_clocks.u_switch.u_or.u_or/Y}]
    for {set port 0} {$port < 8} {incr port} {
        lappend roots lane$port lclk$port
    }
} else {
    set roots {core cclk lane lclk}
}

# MEASURE
set report [open $::env(CHECK_REPORT) w]
set measured [dict create]
foreach {name root_pin} $roots {
    set latencies [insertion $root_pin]
    foreach {pin latency} $latencies {
        dict set measured $pin 1
    }
    set count [expr {[llength $latencies] / 2}]
    if {$count == 0} {
        error "clock_tree: no sinks behind $root_pin"
    }
    set values [dict values $latencies]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    lassign [dict get $limits [string trimright $name 01234567]] insertion_limit skew_limit
    set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "MISS"}]
    set line [format "CLOCK %s %s %s %s sinks %d insertion %.1f %.1f skew %.1f limit %d %d %s" \
        $level $name $mode $corner $count $earliest $latest $skew $insertion_limit $skew_limit $verdict]
    puts $line
    puts $report $line

    # Sinks by partition and by kind, and the extremes, for the record.
    set by_scope [dict create]
    foreach {pin latency} $latencies {
        set scope [expr {[regexp {^(u_port[0-7])/} $pin -> partition] ? $partition : "own"}]
        dict lappend by_scope $scope $latency
        set cell [[[sta::get_port_pin_error pin $pin] instance] cell]
        dict lappend by_scope [expr {[string match fake* [$cell name]] ? "macros" : "registers"}] $latency
    }
    dict for {scope values} $by_scope {
        puts $report [format "  %s %s sinks %d insertion %.1f %.1f" $name $scope [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set ordered [lsort -real -stride 2 -index 1 $latencies]
    puts $report [format "  %s earliest %s %.1f" $name {*}[lrange $ordered 0 1]]
    puts $report [format "  %s latest %s %.1f" $name {*}[lrange $ordered end-1 end]]
}

# SINKS ON NO MEASURED TREE
# Every register and macro clock pin must be on one of the trees above or
# on another clock (the register port, the mux's own synchronizers). A pin
# that no clock reaches, such as a macro left off the tree, is a miss.
set clock_pins [sta::all_registers -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        }
    }
}
set others [dict create]
set unclocked {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[dict exists $measured $name]} {
        continue
    }
    dict set measured $name 1
    set vertex [lindex [$pin vertices] 0]
    set clocks [lsort -unique [lmap key [dict keys [dict merge [clock_arrivals $vertex rise] [clock_arrivals $vertex fall]]] {lindex $key 0}]]
    if {[llength $clocks]} {
        dict incr others [join $clocks +]
    } else {
        lappend unclocked $name
    }
}
set verdict [expr {[llength $unclocked] ? "MISS" : "PASS"}]
set line [format "SINKS %s %s %s other %d unclocked %d %s" $level $mode $corner \
    [tcl::mathop::+ 0 {*}[dict values $others]] [llength $unclocked] $verdict]
puts $line
puts $report $line
dict for {clocks count} $others {
    puts $report "  other $clocks $count"
}
foreach name [lrange [lsort $unclocked] 0 19] {
    puts $report "  unclocked $name"
}
close $report
