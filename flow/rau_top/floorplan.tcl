source $::env(RAU_FLOW)/lib/outline.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [partition_size] port_width port_height

# Snap to the placement site so that rows beside each macro line up.
proc on_site {x} {
    return [expr {0.054 * round($x / 0.054)}]
}
proc on_row {y} {
    return [expr {0.270 * round($y / 0.270)}]
}

# Instance names that match a pattern, in index order.
proc macro_names {master pattern} {
    set names {}
    foreach cell [get_cells -filter "ref_name == $master" $pattern] {
        lappend names [get_full_name $cell]
    }
    if {![llength $names]} {
        error "floorplan: no $master matches $pattern"
    }
    return [lsort -dictionary $names]
}

# PARTITIONS
# One row under the north edge, each under its lane pins, 10 um apart.
set port_x {}
for {set port 0} {$port < 8} {incr port} {
    set origin [partition_origin $port]
    lappend port_x [lindex $origin 0]
    place_macro -macro_name [macro_names rau_port u_port$port] -location $origin -orientation R0
}

# BANK ROW
# Each column under a partition holds that port's bank pair; the columns
# next to the centre also hold the hairpin pairs, the slot-entry stacks
# (one a stream) and the window macros, beside the release engine. A pair's
# two macros are mirrored so that their pin edges face the channel between
# them, where the partition's write data drops from its south edge.
set bank_y [on_row [expr {$::env(RAU_MARGIN) + $::env(RAU_SOUTH_STRIP)}]]
set pair_gap 10.0
set item_gap 6.0
set ram_width 16.72
proc bank_pair {bank} {
    return [list pair [macro_names fakeram_256x128 "u_bank$bank.u_ram_lo.*"] [macro_names fakeram_256x128 "u_bank$bank.u_ram_hi.*"]]
}
set slot_stacks [list \
    [list stack [macro_names fakeram_256x64 *u_slot0_*]] \
    [list stack [macro_names fakeram_256x64 *u_slot1_*]]]
set windows [list \
    [list window [macro_names fakeregfile_64x64 *u_win0*]] \
    [list window [macro_names fakeregfile_64x64 *u_win1*]]]
set columns [list \
    [list [bank_pair 0]] \
    [list [bank_pair 1]] \
    [list [bank_pair 2] [lindex $slot_stacks 0]] \
    [list [bank_pair 3] [lindex $windows 0] [bank_pair 8]] \
    [list [bank_pair 9] [lindex $windows 1] [bank_pair 4]] \
    [list [lindex $slot_stacks 1] [bank_pair 5]] \
    [list [bank_pair 6]] \
    [list [bank_pair 7]]]

proc item_width {item} {
    global ram_width pair_gap
    switch [lindex $item 0] {
        pair {return [expr {2 * $ram_width + $pair_gap}]}
        stack {return $ram_width}
        window {return 8.36}
    }
}

set centre_column 3.5
for {set column 0} {$column < 8} {incr column} {
    set items [lindex $columns $column]
    set total [expr {$item_gap * ([llength $items] - 1)}]
    foreach item $items {
        set total [expr {$total + [item_width $item]}]
    }
    set x [expr {[lindex $port_x $column] + ($port_width - $total) / 2.0}]
    foreach item $items {
        # Stacks and windows put their pin edge towards the centre column.
        set towards_centre [expr {$column < $centre_column ? "MY" : "R0"}]
        switch [lindex $item 0] {
            pair {
                lassign [lindex $item 1] low
                lassign [lindex $item 2] high
                place_macro -macro_name $low -location [list [on_site $x] $bank_y] -orientation MY
                place_macro -macro_name $high -location [list [on_site [expr {$x + $ram_width + $pair_gap}]] $bank_y] -orientation R0
            }
            stack {
                lassign [lindex $item 1] lower upper
                place_macro -macro_name $lower -location [list [on_site $x] $bank_y] -orientation $towards_centre
                place_macro -macro_name $upper -location [list [on_site $x] [on_row [expr {$bank_y + 42.0}]]] -orientation $towards_centre
            }
            window {
                # Read data pins lie in the lowest 6 um, so the window sits
                # at the foot of the row, just above the release engine.
                place_macro -macro_name [lindex $item 1 0] -location [list [on_site $x] $bank_y] -orientation $towards_centre
            }
        }
        set x [expr {$x + [item_width $item] + $item_gap}]
    }
}

# ROUTING OVER THE PARTITIONS
# The partition's abstract blocks only the layers that it uses, so block
# M2 to M6 over each partition here, short of its edges where its pins are.
set inset [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rau_port"} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}
