# Port names that match a pattern, bus bits in index order.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    if {![llength $names]} {
        error "port_names: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Spread ports in the given order over one stretch of an edge, on the
# routing tracks, so that a pin's place follows from its index alone and
# the top can put its own pin straight above or beside it.
proc spread_pins {edge from to names} {
    lassign [die_size] width height
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    if {$step < 0.096} {
        error "spread_pins: $count pins do not fit between $from and $to on the $edge edge"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set track [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
        switch $edge {
            top {place_pin -pin_name $name -layer M5 -location [list $track $height] -pin_size {0.024 0.192} -force_to_die_boundary}
            bottom {place_pin -pin_name $name -layer M5 -location [list $track 0.0] -pin_size {0.024 0.192} -force_to_die_boundary}
            left {place_pin -pin_name $name -layer M4 -location [list 0.0 $track] -pin_size {0.192 0.024} -force_to_die_boundary}
            right {place_pin -pin_name $name -layer M4 -location [list $width $track] -pin_size {0.192 0.024} -force_to_die_boundary}
        }
        incr index
    }
}

# Die size in um.
proc die_size {} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}
