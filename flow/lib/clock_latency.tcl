# CLOCK LATENCY HELPERS
# Shared by the top's balance after the tree and on the global routes.

# Latency from a clock pin to the registers behind it, from the view's
# max_clock_tree_path arc, in ps.
proc view_latency {lib_file pin} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "max_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("\s*([-0-9.eE]+)} $text -> latency]} {
        error "clock balance: no max_clock_tree_path for $pin in $lib_file"
    }
    return $latency
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
