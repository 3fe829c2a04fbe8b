source $::env(RAU_FLOW)/lib/pre_cts.tcl
source $::env(RAU_FLOW)/lib/macro_clocks.tcl

# CLOCK TREES BY HAND
# The tree builder gives each clock gate a tree of its own and then pads
# the free registers with delay buffers to match, which cost 250 ps of
# insertion. Here every register sits three cells below the port: root,
# branch and a tap buffer for free registers, root, branch and its own
# clock gate for registers behind a small gate, and root, gate and tap
# behind a gate wider than RAU_TREE_GATE_REGISTERS.

# Weighted bisection along the longer side, to groups of at most limit.
# A point is {x y iterm weight}.
proc split_points {points limit} {
    if {![llength $points]} {
        return {}
    }
    set total 0.0
    foreach point $points {
        set total [expr {$total + [lindex $point 3]}]
    }
    if {$total <= $limit || [llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set sum 0.0
    set half 1
    foreach point $sorted {
        set sum [expr {$sum + [lindex $point 3]}]
        if {$sum >= $total / 2.0} {
            break
        }
        incr half
    }
    set half [expr {min($half, [llength $sorted] - 1)}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]]
}

proc centre {points} {
    set count [llength $points]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
    return [list $x $y]
}

proc input_load {master pin} {
    return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

proc pin_point {iterm weight} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $weight]
}

proc place_buffer {name x y {master_name ""}} {
    if {$master_name eq ""} {
        set master_name $::env(RAU_TREE_BUFFER)
    }
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# One buffer at the centre of each group, driving the group. Returns the
# buffers' inputs as points.
proc drive_groups {groups prefix {master ""}} {
    if {$master eq ""} {
        set master $::env(RAU_TREE_BUFFER)
    }
    set weight [input_load $master A]
    set inputs {}
    foreach group $groups {
        lassign [centre $group] x y
        set buffer [place_buffer ${prefix}_[llength $inputs] $x $y $master]
        set net [[$buffer findITerm Y] getNet]
        foreach point $group {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $net
        }
        lappend inputs [list $x $y [$buffer findITerm A] $weight]
    }
    return $inputs
}

proc build_tree {clock} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set gate_load [input_load $::env(RAU_TREE_GATE) CLK]

    # REGISTERS AND GATES
    set registers {}
    set gates {}
    set wide_gates {}
    set direct 0
    foreach iterm [clock_sinks $port_net] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend registers [pin_point $iterm 1.0]
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set loads [lmap load [clock_sinks $gated] {pin_point $load 1.0}]
        # A small gate moves to the middle of its registers and drives them
        # itself, which saves the tap level (about 25 ps at SS).
        if {[llength $loads] <= $::env(RAU_TREE_GATE_DIRECT)} {
            $inst swapMaster [[ord::get_db] findMaster $::env(RAU_TREE_DIRECT_GATE)]
            lassign [centre $loads] x y
            $inst setLocation $x $y
            lappend gates [pin_point $iterm [input_load $::env(RAU_TREE_DIRECT_GATE) CLK]]
            incr direct
            continue
        }
        if {[llength $loads] <= $::env(RAU_TREE_GATE_REGISTERS)} {
            # Driven straight from an ICGx5 at its placed spot, registers
            # spread over 20 um saw 100 ps of clock slew at SS, so a tap
            # drives a larger group.
            $inst swapMaster [[ord::get_db] findMaster $::env(RAU_TREE_GATE)]
            set taps [drive_groups [split_points $loads $::env(RAU_TREE_TAP_REGISTERS)] ${clock}_gate_tap_[llength $gates]]
            foreach tap $taps {
                [lindex $tap 2] connect $gated
            }
            lappend gates [pin_point $iterm $gate_load]
            continue
        }

        # A wide gate moves to the middle of its registers, since its taps
        # spread over most of the core.
        $inst swapMaster [[ord::get_db] findMaster $::env(RAU_TREE_WIDE_GATE)]
        lassign [centre $loads] x y
        $inst setLocation $x $y
        set taps [drive_groups [split_points $loads $::env(RAU_TREE_WIDE_TAP_REGISTERS)] ${clock}_gate_[$inst getName]]
        foreach tap $taps {
            [lindex $tap 2] connect $gated
        }
        lappend wide_gates [pin_point $iterm [input_load $::env(RAU_TREE_WIDE_GATE) CLK]]
    }

    # TAPS AND BRANCHES
    set taps [drive_groups [split_points $registers $::env(RAU_TREE_TAP_REGISTERS)] ${clock}_tap]
    set branches [drive_groups [split_points [concat $taps $gates] $::env(RAU_TREE_BRANCH_LOAD)] ${clock}_branch $::env(RAU_TREE_BRANCH_BUFFER)]

    # ROOT
    # The loads crowd at the east end, where the filter's gated registers
    # sit, so the root's wire is slowest there. The root is tried at nine
    # points from the middle of its loads' box to their mean and stays
    # where its latest load is earliest.
    set loads [concat $branches $wide_gates]
    set xs [lmap point $loads {lindex $point 0}]
    set ys [lmap point $loads {lindex $point 1}]
    set box_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set box_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [centre $loads] mean_x mean_y
    set root [place_buffer ${clock}_root $box_x $box_y $::env(RAU_TREE_ROOT_BUFFER)]
    set root_net [[$root findITerm Y] getNet]
    foreach point $loads {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $root_net
    }
    [$root findITerm A] connect $port_net

    # A point in the FIFO macros' row moves sideways to 8 um past the
    # row's nearer end. Beside a macro the rails are fed from one side and
    # the first VDD strap stands about 10 um away: the root at the east
    # macro's edge read 1.36% of static drop against 1%, and below the row
    # its wire to the gated registers took 33 ps once routed.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {![llength $row]} {
                set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $row row_x0 row_y0 row_x1 row_y1
            set row [list [expr {min($row_x0, [$box xMin])}] [expr {min($row_y0, [$box yMin])}] \
                [expr {max($row_x1, [$box xMax])}] [expr {max($row_y1, [$box yMax])}]]
        }
    }
    if {[llength $row]} {
        lassign $row row_x0 row_y0 row_x1 row_y1
        set row_x0 [expr {$row_x0 - 8 * $dbu}]
        set row_x1 [expr {$row_x1 + 8 * $dbu}]
        set row_y0 [expr {$row_y0 - 3 * $dbu}]
        set row_y1 [expr {$row_y1 + 3 * $dbu}]
    }

    set load_pins [lmap point $loads {
        set iterm [lindex $point 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set_propagated_clock [all_clocks]
    set master [$root getMaster]
    set best {}
    foreach step {0 1 2 3 4 5 6 7 8} {
        set x [expr {round($box_x + ($mean_x - $box_x) * $step / 8.0)}]
        set y [expr {round($box_y + ($mean_y - $box_y) * $step / 8.0)}]
        if {[llength $row] && $x > $row_x0 && $x < $row_x1 && $y > $row_y0 && $y < $row_y1} {
            set x [expr {$x - $row_x0 < $row_x1 - $x ? $row_x0 : $row_x1}]
        }
        $root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        estimate_parasitics -placement
        set latest 0.0
        foreach pin $load_pins {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        if {![llength $best] || $latest < [lindex $best 0]} {
            set best [list $latest $x $y]
        }
    }
    lassign $best latest x y
    $root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    puts [format "clock tree %s: root at %.1f %.1f um, latest root load at %.1f ps" \
        $clock [expr {$x / 1000.0}] [expr {$y / 1000.0}] $latest]

    puts "clock tree $clock: [llength $registers] registers on [llength $taps] taps,\
        [llength $gates] gates ($direct driving their registers), [llength $wide_gates] wide gates on the root, [llength $branches] branches"
}

foreach clock $::env(RAU_TREE_CLOCKS) {
    build_tree $clock
}

# KEEP THE TREE BUILDER OFF
# Every net of these trees, gated nets included, is skipped, so
# clock_tree_synthesis finds no clock net to build.
set skipped {}
foreach net [[ord::get_db_block] getNets] {
    foreach clock $::env(RAU_TREE_CLOCKS) {
        if {[$net getName] eq $clock || [string match ${clock}_* [$net getName]]} {
            lappend skipped [$net getName]
        }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] in $skipped} {
        lappend skipped [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_cts_config -skip_nets $skipped
