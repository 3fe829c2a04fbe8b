source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RAU_HOLD_ECO_DB)
source $::env(RAU_HOLD_ECO_STATE)
set block [ord::get_db_block]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(RAU_HOLD_ECO_DRC) -verbose 1

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc write_state {} {
    set channel [open $::env(RAU_HOLD_ECO_STATE) w]
    foreach name {changed_nets new_cells hold_margin setup_before antennas_before access_nets freed_nets} {
        puts $channel [list set $name [set ::$name]]
    }
    close $channel
}

# DETAILED ROUTE
# The router can stop in pin access with DRT-1231 on a pin of a net that
# the ECO did not touch. That net's wires are destroyed and the route is
# run again in a new session, since a second detailed_route in one session
# starts from the first one's copy of the design and ignores wires
# destroyed in between. The Tcl error carries only the message's number,
# so the router's output is kept to find the pin.
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
set channel [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> kilobytes
close $channel
puts [format "HOLD ECO route session %d s, peak memory %.2f GB" [expr {[clock seconds] - $start}] \
    [expr {$kilobytes / 1048576.0}]]

if {$failed} {
    if {![string match *DRT-1231* $message]} {
        error "hold ECO: detailed route failed: $message"
    }
    set found 0
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "hold ECO: DRT-1231 names $pin_name, whose instance is not found"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
        destroy_wire $net
        lappend access_nets [$net getName]
        dict set changed_nets [$net getName] 1
        incr found
    }
    if {!$found} {
        error "hold ECO: DRT-1231 without a pin name in the router's output"
    }
    puts "HOLD ECO DRT-1231 on $found pins, their wires destroyed"
    write_db $::env(RAU_HOLD_ECO_DB)
    write_state
    exit 3
}

# VIOLATIONS ON THE CHANGED NETS
# The router routes the nets without wires and moves a few old wires
# beside them. A violation on a changed net that outlasts its iterations
# costs the other nets in it their wires as well, for the next session.
set total 0
set eco 0
set names [dict create]
set channel [open $::env(RAU_HOLD_ECO_DRC)]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set nets {}
        set touched 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                lappend nets $name
                if {[dict exists $changed_nets $name]} {
                    set touched 1
                }
            } elseif {[regexp {^inst:(.*)$} $source -> name] && $name in $new_cells} {
                set touched 1
            }
        }
        if {$touched} {
            incr eco
            foreach name $nets {
                dict set names $name 1
            }
        }
    }
}
close $channel
puts "HOLD ECO router violations $total, $eco on the changed nets or cells"

if {$eco && $::env(RAU_HOLD_ECO_LAST_ROUND) == 0} {
    set freed 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        destroy_wire $net
        if {![dict exists $changed_nets $name]} {
            lappend freed_nets $name
            dict set changed_nets $name 1
        }
        incr freed
    }
    puts "HOLD ECO wires of $freed nets in those violations destroyed"
    write_db $::env(RAU_HOLD_ECO_DB)
    write_state
    exit 4
}
write_db $::env(RAU_HOLD_ECO_DB)
write_state
