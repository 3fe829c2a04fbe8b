# SLEW AND LOAD VIOLATORS
# The nets over the slew or load limit, by the checker's own report.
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

# repair_design visits every net, over an hour at the top. Every other
# signal net is held as don't-touch meanwhile, so only the violators are
# repaired; clock nets are left to the tree.
proc repair_violators {report} {
    set nets [violating_nets $report]
    set keep [dict create]
    set clock_nets 0
    dict for {name net} $nets {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} {
            incr clock_nets
        } else {
            dict set keep [$db_net getName] 1
        }
    }
    set held {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isDoNotTouch] && ![dict exists $keep [$db_net getName]]} {
            $db_net setDoNotTouch 1
            lappend held $db_net
        }
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    foreach db_net $held {
        $db_net setDoNotTouch 0
    }
    puts "slew repair: [dict size $nets] nets over the slew or load limit, [dict size $keep] repaired, $clock_nets clock nets left"
    puts "slew repair: [dict size [violating_nets $report]] nets over the limit after the repair"
}
