source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# ROUTE CONTINUATION
# The router starts again from the wires that the first detailed route
# left. Its first iteration rips up and reroutes every region once more, so
# a split costs about one iteration against a single run.
set iterations $::env(RAU_ROUTE_MORE_END_ITERATION)
if {$iterations < 0} {
    write_db $::env(FLOW_OUT)
    exit
}

# The router can stop in pin access with DRT-1231 on a pin beside cells
# placed since the first route. That pin's net loses its wires, the
# database is written back with a marker file, and make runs this script
# again in a new session, since a second detailed_route in one session
# starts from the first one's copy of the design.
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_more.rpt \
        -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![string match *DRT-1231* $message]} {
        error "route continuation: $message"
    }
    set nets 0
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set split [string last / $pin_name]
        # The router prints the name as the database holds it, brackets
        # escaped; a name without escapes is tried as well.
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "route continuation: DRT-1231 names $pin_name, whose instance is not found"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr nets
    }
    if {!$nets} {
        error "route continuation: DRT-1231 without a pin name in the router's output"
    }
    write_db $::env(FLOW_DB)
    set channel [open $::env(RAU_ROUTE_ACCESS_MARKER) w]
    puts $channel "$nets nets without access lost their wires"
    close $channel
    error "route continuation: DRT-1231 on $nets pins, their wires destroyed for another round"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_more_antennas.log
source $::env(RAU_FLOW)/lib/unrouted_nets.tcl
require_routed $block "route continuation"
write_db $::env(FLOW_OUT)
