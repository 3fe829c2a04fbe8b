source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# ROUTE ECO
# Timing is repaired on the detailed routes, in a session of its own: the
# routed database is extracted and its parasitics read for each corner,
# then repair for slew and load, setup and hold in high; the cells that it
# adds, resizes or moves are legalized with every other cell held, their
# nets' wires are removed, and those nets are routed again. The stage reads
# the filled database and writes the routed one that the finish stage
# reads.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) high
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
proc slack {corner side} {
    return [list [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}

# The database's parasitics come from an extraction in a session of its
# own (flow/lib/extract.tcl): extraction rewrites the wires' encoding, and
# a detailed route after it in one session broke untouched nets.
proc eco_summary {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
            $label $corner {*}[slack $corner max] {*}[slack $corner min]]
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
eco_summary before

# Every instance's place and master before the repair, so that the nets of
# the ones that change can be found afterwards.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source $::env(RAU_FLOW)/lib/violators.tcl
repair_violators $::env(REPORTS_DIR)/5_4_eco_violators.txt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(RAU_ECO_HOLD_MARGIN) -max_buffer_percent 20 -verbose

# Cells that the repair left alone stay where they are.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved instance lose their wires and are routed
# again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO nets to route again: $rerouted"
global_route -end_incremental

# RAU_ECO_ROUTE_END_ITERATION caps the router's passes here apart from the
# stage's own cap: on a database that the first route left with violations,
# every pass of the ECO's route works on all of them again, not only on the
# nets that the repair touched.
set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty RAU_ECO_ROUTE_END_ITERATION]} {
    lappend droute_args -droute_end_iter $::env(RAU_ECO_ROUTE_END_ITERATION)
} elseif {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend droute_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$droute_args
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(RAU_FLOW)/lib/connect_supplies.tcl
write_db $::env(FLOW_OUT)

# Figures after the ECO, on a new extraction; the database is written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_summary after
