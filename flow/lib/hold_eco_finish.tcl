source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RAU_HOLD_ECO_DB)
source $::env(RAU_HOLD_ECO_STATE)
set block [ord::get_db_block]

# A database that fails a check is kept beside the output for inspection,
# under a name that no later stage reads.
proc eco_failure {message} {
    write_db [file rootname $::env(FLOW_OUT)]-failed.odb
    error "hold ECO: $message"
}

# ROUTE CHECKS
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set total 0
set eco 0
set channel [open $::env(RAU_HOLD_ECO_DRC)]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed_nets $name] ||
                [regexp {^inst:(.*)$} $source -> name] && $name in $new_cells} {
                incr eco
                break
            }
        }
    }
}
close $channel
puts "HOLD ECO [llength $new_cells] delay cells, [dict size $changed_nets] nets rerouted\
    ([llength $freed_nets] freed for violations, [llength $access_nets] for DRT-1231)"
puts "HOLD ECO router violations $total, $eco on the changed nets or cells, [llength $unrouted] nets without wires"
if {[llength $unrouted]} {
    eco_failure "[llength $unrouted] nets without wires after the route, such as [lrange $unrouted 0 4]"
}
if {$eco} {
    eco_failure "$eco router violations on the changed nets or cells ($::env(RAU_HOLD_ECO_DRC))"
}
set antennas [check_antennas]
puts "HOLD ECO antenna violations $antennas_before before, $antennas after"
if {$antennas > $antennas_before} {
    eco_failure "antenna violations rose from $antennas_before to $antennas"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# TIMING
# The SPEF predates the ECO, so the new and rerouted nets have no
# parasitics here and the new cells drive their pin loads alone. The
# extracted figures come from a fresh session after extraction.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
foreach corner {slow fast} {
    puts [format "HOLD ECO after %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [get_full_name [$path_end pin]]
}
puts "HOLD ECO [llength $short] endpoints under the margin of $hold_margin ps"
if {[llength $short]} {
    eco_failure "[llength $short] endpoints under the margin after the ECO, such as [lrange $short 0 4]"
}
set setup [sta::worst_slack -corner slow -max]
if {$setup < $::env(SETUP_SLACK_MARGIN) && $setup < $setup_before} {
    eco_failure [format "setup at SS fell from %.1f to %.1f ps" $setup_before $setup]
}

write_db $::env(FLOW_OUT)
