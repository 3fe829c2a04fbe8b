# NETS OVER THE SLEW OR LOAD LIMIT
# Reads OpenSTA's violator report, written to file, and returns a dict of
# the nets whose driver or loads miss the slew or capacitance limit, by
# name. A name that is neither a pin nor a port stops the stage.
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

# Repairs the nets over the limit alone. repair_design visits every net,
# and took over an hour for all of them at the top; rsz::repair_net_cmd
# on the violators alone took 45 minutes. With every other signal net
# held untouched, repair_design took 20 (trial on top-grt-8). Clock nets
# are left to the tree. Returns the violators and the names of the nets
# given to the repair.
proc repair_violating_nets {report} {
    set violators [violating_nets $report]
    set keep [dict create]
    dict for {name net} $violators {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "CLOCK"} {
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
    return [list $violators $keep]
}
