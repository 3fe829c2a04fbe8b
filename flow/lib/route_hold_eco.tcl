# HOLD ECO ON THE ROUTED DATABASE
# The edit, each detailed route and the finish run in sessions of their
# own (flow/lib/hold_eco_edit.tcl, hold_eco_route.tcl, hold_eco_finish.tcl),
# which share a working database and a state file beside the output. A
# second detailed_route in one session reused the first one's copy of the
# design, so wires destroyed between the two were routed as before and
# the same violations came back (partition trial). This session loads no
# design, so that it holds no memory while the router runs.
set here [file dirname [file normalize [info script]]]
set root [file rootname $::env(FLOW_OUT)]
set ::env(RAU_HOLD_ECO_DB) $root-eco.odb
set ::env(RAU_HOLD_ECO_STATE) $root-eco.tcl
set ::env(RAU_HOLD_ECO_DRC) $::env(REPORTS_DIR)/[file tail $root]_eco_drc.rpt

# Exit status of a session: 3 and 4 ask for another route.
proc session {script} {
    set start [clock seconds]
    set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr}]
    set status 0
    if {$failed} {
        if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
            error "hold ECO: [file tail $script] did not run: $::errorCode"
        }
        set status [lindex $::errorCode 2]
    }
    puts "HOLD ECO session [file tail $script] exit $status after [expr {[clock seconds] - $start}] s"
    return $status
}

if {[session $here/hold_eco_edit.tcl]} {
    error "hold ECO: the edit session failed"
}
source $::env(RAU_HOLD_ECO_STATE)
if {![llength $new_cells]} {
    file copy -force $::env(RAU_HOLD_ECO_DB) $::env(FLOW_OUT)
    exit
}

set rounds [expr {[info exists ::env(RAU_HOLD_ECO_ROUTE_ROUNDS)] ? $::env(RAU_HOLD_ECO_ROUTE_ROUNDS) : 4}]
set routed 0
for {set round 1} {$round <= $rounds && !$routed} {incr round} {
    set ::env(RAU_HOLD_ECO_LAST_ROUND) [expr {$round == $rounds}]
    switch [session $here/hold_eco_route.tcl] {
        0 {
            set routed 1
        }
        3 -
        4 {
        }
        default {
            error "hold ECO: route round $round failed"
        }
    }
}
if {!$routed} {
    error "hold ECO: no clean route in $rounds rounds"
}

if {[session $here/hold_eco_finish.tcl]} {
    error "hold ECO: the finish session failed"
}
