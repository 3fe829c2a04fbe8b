# PARTITION CLOCK LATENCY
# The tree builder ignores the clock latency inside a partition, which its
# timing view carries as a clock tree path. After the tree, each clock's
# sink groups are lined up by delay cells at the group's root: every
# partition clock pin (its arrival plus that latency) and, for a clock
# with few top registers, those registers together. A large group of top
# registers, such as the core tree's, is the target and is never moved.

source $::env(RAU_FLOW)/lib/clock_latency.tcl

# Delay the given pins, all on one clock, until their mean arrival plus
# offset reaches the target, one delay cell at a time at their root. A gap
# under 10 ps, about half a cell, is left alone.
proc delay_pins {name pins offset target} {
    set cell [lindex [get_lib_cells $::env(RAU_CLOCK_DELAY_CELL)] 0]
    set count 0
    set arrival [expr {[mean_arrival $pins] + $offset}]
    set step 20.0
    while {$target - $arrival > $step / 2.0 && $count < 40} {
        set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]
        insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
            -location [list $x $y] -buffer_name clkdelay_${name}_$count -net_name clkdelay_${name}_${count}_net
        incr count
        set before $arrival
        set arrival [expr {[mean_arrival $pins] + $offset}]
        set step [expr {$arrival - $before}]
    }
    puts [format "clock balance: %s %d delay cells, %.1f ps against %.1f ps" $name $count $arrival $target]
}

set lib_file [lindex [glob $::env(RAU_PORT_VIEWS)/rau_port_slow.lib] 0]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set top_pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend top_pins $pin
        }
    }
    set groups {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == rau_port" *]] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        set pin_clocks {}
        foreach pin_clock [get_property $pin clocks] {
            lappend pin_clocks [get_name $pin_clock]
        }
        if {$clock_name ni $pin_clocks} {
            continue
        }
        set latency [view_latency $lib_file [get_property $pin lib_pin_name]]
        lappend groups [list [string map {/ _ . _} [get_full_name $pin]] [list $pin] $latency]
    }
    if {![llength $groups]} {
        continue
    }
    set arrivals {}
    foreach group $groups {
        lassign $group name pins latency
        lappend arrivals [expr {[mean_arrival $pins] + $latency}]
    }
    if {[llength $top_pins] > 64} {
        set target [mean_arrival $top_pins]
    } else {
        if {[llength $top_pins]} {
            lappend groups [list ${clock_name}_top $top_pins 0.0]
            lappend arrivals [mean_arrival $top_pins]
        }
        set target [tcl::mathfunc::max {*}$arrivals]
    }
    foreach group $groups {
        lassign $group name pins latency
        delay_pins $name $pins $latency $target
    }
}
