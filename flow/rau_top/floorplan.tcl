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
# Each column under a partition holds that port's bank pair. The slot-entry
# stacks (one a stream) and the window macros stand in the columns next to
# the centre, beside the release engine, and the hairpin pairs one column
# further out, so that the bank row at the centre is left to the release
# engine, the egress and the hairpin, with every routing layer. With the
# hairpin pairs at the centre, global route could not remove its overflow
# there: over a macro only M6 runs east-west (run top-grt-2). A pair's two
# macros are mirrored so that their pin edges face the channel between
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
    [list [bank_pair 1] [bank_pair 8]] \
    [list [bank_pair 2] [lindex $slot_stacks 0]] \
    [list [bank_pair 3] [lindex $windows 0]] \
    [list [lindex $windows 1] [bank_pair 4]] \
    [list [lindex $slot_stacks 1] [bank_pair 5]] \
    [list [bank_pair 9] [bank_pair 6]] \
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

# BANK ROW KEEP-OUTS
# Over a macro only M6 runs east-west, so logic placed in the gaps between
# the bank row's macros reaches its neighbours on one layer. With the
# release engine, egress and hairpin logic spread into those gaps, global
# route could not remove its overflow over the macro columns next to the
# centre (runs top-grt-2 and the trial on top-place-10). Each gap between
# two macros of the bank row is kept free of standard cells, except the
# channel inside a bank pair, where the macro pins and their hold buffers
# are, and the opening at the centre between the two window macros. The
# logic then sits in the south strip, the channel under the partitions and
# the centre opening, where every layer is free.
set row_top [expr {round(($bank_y + 84.0) * $dbu)}]
set spans {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fake* $master]} {
        continue
    }
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$inst getName]]
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 name
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        lset merged end 2 [concat [lindex $merged end 2] $name]
    } else {
        lappend merged [list $x0 $x1 [list $name]]
    }
}
set keep_outs 0
set keep_out_boxes {}
foreach left [lrange $merged 0 end-1] right [lrange $merged 1 end] {
    set left_name [lindex $left 2 end]
    set right_name [lindex $right 2 0]
    if {[regexp {^(u_bank\d+)\.u_ram_lo} $left_name -> bank] && [string match "$bank.u_ram_hi*" $right_name]} {
        continue
    }
    # Detailed placement moves a cell at most 27 um sideways, so a gap
    # wider than 40 um keeps a strip of 5.4 um free at its middle, where a
    # buffer that a repair puts inside the keep-out can be legalized.
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    set y0 [expr {round($bank_y * $dbu)}]
    if {$x1 - $x0 > round(40.0 * $dbu)} {
        set middle [expr {round([on_site [expr {($x0 + $x1) / 2.0 / $dbu}]] * $dbu)}]
        set half [expr {round(2.7 * $dbu)}]
        set boxes [list [list $x0 $y0 [expr {$middle - $half}] $row_top] [list [expr {$middle + $half}] $y0 $x1 $row_top]]
    } else {
        set boxes [list [list $x0 $y0 $x1 $row_top]]
    }
    foreach box $boxes {
        odb::dbBlockage_create $block {*}$box
        lappend keep_out_boxes $box
        incr keep_outs
    }
}

# Global placement reads no placement blockage, only the rows (about 10,000
# cells stood in the keep-outs after it, top-place-11), so the rows are cut
# under each keep-out as well.
proc cut_rows_under {boxes} {
    set block [ord::get_db_block]
    set cut 0
    foreach row [$block getRows] {
        set bb [$row getBBox]
        set pieces [list [list [$bb xMin] [$bb xMax]]]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 >= [$bb yMax] || $y1 <= [$bb yMin]} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$x1 <= $p0 || $x0 >= $p1} {
                    lappend next $piece
                    continue
                }
                if {$x0 > $p0} {
                    lappend next [list $p0 $x0]
                }
                if {$x1 < $p1} {
                    lappend next [list $x1 $p1]
                }
            }
            set pieces $next
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$bb xMin] [$bb xMax]]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set direction [$row getDirection]
        set pitch [$row getSpacing]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece p0 p1
            set x [expr {$origin_x + int(ceil(double($p0 - $origin_x) / $pitch)) * $pitch}]
            set sites [expr {($p1 - $x) / $pitch}]
            if {$sites < 1} {
                continue
            }
            odb::dbRow_create $block ${name}_$index $site $x $origin_y $orient $direction $sites $pitch
            incr index
        }
        incr cut
    }
    return $cut
}
puts "floorplan: rows cut under the keep-outs: [cut_rows_under $keep_out_boxes]"
if {$keep_outs < 8} {
    error "floorplan: only $keep_outs keep-outs in the bank row"
}
puts "floorplan: $keep_outs keep-outs between bank row macros"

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
