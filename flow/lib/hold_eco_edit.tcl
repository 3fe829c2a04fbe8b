source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# TIMING ON THE EXTRACTED ROUTES
# Hold is judged in high, as in the Vt-swap ECO. Low has the same hold
# paths, and shift is read afterwards in a session of its own.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

proc eco_summary {label} {
    foreach corner {slow fast} {
        puts [format "HOLD ECO %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
eco_summary before
set setup_before [sta::worst_slack -corner slow -max]

# State that the route and finish sessions read.
proc write_state {changed_nets new_cells hold_margin setup_before antennas_before} {
    set channel [open $::env(RAU_HOLD_ECO_STATE) w]
    puts $channel [list set changed_nets $changed_nets]
    puts $channel [list set new_cells $new_cells]
    puts $channel [list set hold_margin $hold_margin]
    puts $channel [list set setup_before $setup_before]
    puts $channel [list set antennas_before $antennas_before]
    puts $channel [list set access_nets {}]
    puts $channel [list set freed_nets {}]
    close $channel
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_margin [expr {[env_var_exists_and_non_empty RAU_HOLD_ECO_MARGIN] ? $::env(RAU_HOLD_ECO_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set antennas_before [check_antennas]

# ENDPOINTS UNDER THE MARGIN
# A pin's slack_min is its worst hold slack over both corners, so an
# endpoint short at SS is taken too.
proc short_endpoints {margin} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$path_end pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            error "hold ECO: endpoint [get_full_name $pin] is a port, which this ECO does not pad"
        }
        lappend endpoints $pin
    }
    return $endpoints
}

# FREE ROOM FOR THE DELAY CELLS
# Fill is taken out so that the new cells find sites beside their
# endpoints, and placed again after the route. Every other cell is locked
# for the legalization, so that only the new ones move.
remove_fillers
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unlocked $inst
    }
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# SLEW AND LOAD ON THE EXTRACTED ROUTES
# The global route's repair met the slew limit with a 20% margin on its
# own estimates, yet sign-off's timing reports on the sixth pass's routed
# top listed 717 pins over it at SS (top-final-4): scan inputs after long
# chain links, the scan enable tree's upper levels, and bank read
# registers behind the memories' outputs. Nets over the slew or load
# limit on this extraction are repaired here, with every other signal net
# held untouched as in the balance stage, and the continuation routes
# them. Every net of a new or resized cell counts as changed. This runs
# before the HB cells are freed, so that repair_design buffers with
# buffers.
set changed_nets [dict create]
set new_cells {}
if {![env_var_exists_and_non_empty RAU_HOLD_ECO_SLEW] || $::env(RAU_HOLD_ECO_SLEW)} {
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(RAU_FLOW)/lib/violators.tcl
    set report $::env(OBJECTS_DIR)/5_2_hold_violators.txt
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    lassign [repair_violating_nets $report] violators keep
    dict for {name value} $keep {
        dict set changed_nets $name 1
    }
    set resized 0
    set resized_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]} {
            if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
                continue
            }
            incr resized
            dict set resized_cells $name 1
        } else {
            lappend new_cells $name
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] 1
            }
        }
    }
    # A resized cell can grow into its neighbour, so it is legalized with
    # the new ones.
    set unlocked [lmap inst $unlocked {
        if {[dict exists $resized_cells [$inst getName]]} {
            continue
        }
        set inst
    }]
    puts [format "HOLD ECO slew: %d nets over the slew or load limit (%d clock nets left), %d buffers, %d resized, %d nets over after" \
        [dict size $violators] [expr {[dict size $violators] - [dict size $keep]}] [llength $new_cells] $resized \
        [dict size [violating_nets $report]]]
}

set slew_cells [llength $new_cells]

# The endpoints are read after the slew repair, whose faster edges can
# take hold slack.
set endpoints [short_endpoints $hold_margin]
puts [format "HOLD ECO %d endpoints under %.1f ps of hold slack" [llength $endpoints] $hold_margin]

# DELAY CELLS
# Cells are tried from the shortest up. The FF delay of each is first
# taken from the kit's tables at a light load and then replaced by what
# the last insertion of that cell gave. A cell is used only if its SS
# delay, counted as 2.5 times that, leaves the endpoint's setup slack
# above the margin. The platform bars the HB cells with every xp cell, so
# they are freed here as in the flow's own hold repair.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set cell_names [expr {[env_var_exists_and_non_empty RAU_HOLD_ECO_CELLS] ? $::env(RAU_HOLD_ECO_CELLS) :
                      "HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R"}]
set delays [dict create \
    HB1xp67_ASAP7_75t_R 14.0 HB2xp67_ASAP7_75t_R 21.0 HB3xp67_ASAP7_75t_R 29.0 HB4xp67_ASAP7_75t_R 38.0]
foreach name $cell_names {
    if {![llength [get_lib_cells -quiet $name]]} {
        error "hold ECO: no library cell $name"
    }
    if {![dict exists $delays $name]} {
        dict set delays $name 10.0
    }
}
set max_cells [expr {[env_var_exists_and_non_empty RAU_HOLD_ECO_MAX_CELLS] ? $::env(RAU_HOLD_ECO_MAX_CELLS) : 4}]

set blocked [dict create]
set padded [dict create]

# A delay cell loads its driver less than the register pin that it takes
# over, so the other loads of that driver arrive earlier. One HB1xp67 took
# 0.7 ps of hold slack from each of 40 other loads of one net (partition
# trial). The endpoints are therefore padded 1 ps over the margin and read
# again after each pass.
set target [expr {$hold_margin + 1.0}]
set passes [expr {[env_var_exists_and_non_empty RAU_HOLD_ECO_PASSES] ? $::env(RAU_HOLD_ECO_PASSES) : 8}]
set passes_run 0
for {set pass 1} {$pass <= $passes && [llength $endpoints]} {incr pass} {
    set passes_run $pass
    foreach pin $endpoints {
        set endpoint [get_full_name $pin]
        if {[dict exists $blocked $endpoint]} {
            continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        set first $hold
        set added {}
        while {$hold < $target} {
            if {[llength $added] >= $max_cells} {
                dict set blocked $endpoint "$max_cells cells"
                break
            }
            set need [expr {$target - $hold}]
            set choice ""
            foreach name $cell_names {
                if {2.5 * [dict get $delays $name] > $setup - $setup_margin} {
                    break
                }
                set choice $name
                if {[dict get $delays $name] >= $need} {
                    break
                }
            }
            if {$choice eq ""} {
                dict set blocked $endpoint [format "setup slack %.1f ps" $setup]
                break
            }

            set db_pin [sta::sta_to_db_pin $pin]
            dict set changed_nets [[$db_pin getNet] getName] 1
            set box [$db_pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set name holdeco_[expr {[llength $new_cells] + 1}]
            set instance [insert_buffer -buffer_cell [lindex [get_lib_cells $choice] 0] -load_pins [list $pin] \
                              -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            set name [get_full_name $instance]
            dict set changed_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
            lappend new_cells $name
            lappend added $choice

            set gain [expr {[get_property $pin slack_min] - $hold}]
            if {$gain > 0} {
                dict set delays $choice $gain
            }
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
        }
        puts [format "HOLD ECO endpoint %s hold %.1f -> %.1f setup %.1f cells %s" $endpoint $first $hold $setup \
            [expr {[llength $added] ? [join $added ,] : "none"}]]
    }
    foreach pin $endpoints {
        dict set padded [get_full_name $pin] 1
    }
    set endpoints [lmap pin [short_endpoints $hold_margin] {
        if {[dict exists $blocked [get_full_name $pin]]} {
            continue
        }
        set pin
    }]
}
puts "HOLD ECO [expr {[llength $new_cells] - $slew_cells}] delay cells at [dict size $padded] endpoints in $passes_run passes"
puts "HOLD ECO cell delays at FF from the last insertion: $delays"
# An endpoint whose setup slack leaves no room for a delay cell, or that
# fell under the margin again in the last pass, is left to sign-off's
# hold check, and named here.
foreach pin $endpoints {
    dict set blocked [get_full_name $pin] [format "hold %.1f ps after the last pass" [get_property $pin slack_min]]
}
dict for {endpoint reason} $blocked {
    puts "HOLD ECO left at $endpoint: $reason"
}
if {[dict size $blocked] && [env_var_equals RAU_HOLD_ECO_STRICT 1]} {
    error "hold ECO: [dict size $blocked] endpoints not padded to the margin"
}

# PLACEMENT OF THE NEW CELLS
foreach inst $unlocked {
    $inst setPlacementStatus LOCKED
}
set requested [dict create]
foreach name $new_cells {
    dict set requested $name [[$block findInst $name] getLocation]
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
dict for {name location} $requested {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set moved [expr {max($moved, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
}
puts [format "HOLD ECO new cells legalized, largest move %.2f um" $moved]
global_connect

# INCREMENTAL ROUTE
# Every net that gained or lost a pin loses its detailed wires, and the
# global router gives it new guides.
set destroyed 0
dict for {name value} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "hold ECO: net $name is gone"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "HOLD ECO [dict size $changed_nets] nets changed, $destroyed wires destroyed"

write_db $::env(RAU_HOLD_ECO_DB)
write_state $changed_nets $new_cells $hold_margin $setup_before $antennas_before
