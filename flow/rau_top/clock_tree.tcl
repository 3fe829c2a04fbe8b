source $::env(RAU_FLOW)/lib/macro_clocks.tcl
detach_root_registers

# The memories stay on the core tree as tap loads, so there is nothing for
# the post-tree hook to put back.
set ::macro_clock_pins {}

# CORE CLOCK TREE BY HAND
# Every register sits below a column buffer, a branch, its clock gate if
# it has one, and a tap buffer, as in the partition. The column buffers
# hang on an H-tree of strong buffers along the top of the south strip,
# fed from the clock mux by a repeated wire, and the partition pins hang
# on the trunk as well. The tree builder instead padded the free
# registers to the depth of the gated branches and reached 1.33 to
# 1.39 ns at SS.

set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dbu $::dbu

# Weighted bisection along the longer side, to groups of at most limit
# and, when span is given (in um), of at most that half-perimeter. A point
# is {x y iterm weight}.
proc split_points {points limit {span {}}} {
    if {![llength $points]} {
        return {}
    }
    set total 0.0
    foreach point $points {
        set total [expr {$total + [lindex $point 3]}]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span ne {} && $width + $height > $span * $::dbu}]
    if {($total <= $limit && !$wide) || [llength $points] < 2} {
        return [list $points]
    }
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
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_points [lrange $sorted $half end] $limit $span]]
}

proc centre {points} {
    set count [llength $points]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]
    return [list $x $y]
}

# Middle of the points' bounding box, which keeps the farthest point
# closest.
proc box_centre {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc input_load {master pin} {
    return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

proc pin_point {iterm weight} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $weight]
}

proc place_buffer {name master_name x y {type CLOCK}} {
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType $type
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# One buffer at the centre of each group, driving the group. Returns the
# buffers' inputs as points.
proc drive_groups {groups prefix master} {
    set weight [input_load $master A]
    set inputs {}
    foreach group $groups {
        lassign [centre $group] x y
        set buffer [place_buffer ${prefix}_[llength $inputs] $master $x $y]
        set net [[$buffer findITerm Y] getNet]
        foreach point $group {
            move_load [lindex $point 2] $net
        }
        lappend inputs [list $x $y [$buffer findITerm A] $weight]
    }
    return $inputs
}

# Drive one load from a net along a path of corners, with repeaters evenly
# spaced at no more than the repeater distance (in um).
proc repeated_wire {net path load prefix {master {}} {distance {}} {type CLOCK}} {
    if {$master eq {}} {
        set master $::env(RAU_TREE_REPEATER)
    }
    if {$distance eq {}} {
        set distance $::env(RAU_TREE_REPEATER_DISTANCE)
    }
    set total 0
    lassign [lindex $path 0] x0 y0
    foreach corner [lrange $path 1 end] {
        lassign $corner x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set x0 $x1
        set y0 $y1
    }
    set count [expr {int(ceil($total / ($distance * double($::dbu)))) - 1}]
    set count [expr {max($count, 0)}]

    # Inverting repeaters go in pairs.
    if {[string match *INV* $master]} {
        set count [expr {$count + $count % 2}]
    }
    set spacing [expr {$total / double($count + 1)}]
    set travelled 0
    set next $spacing
    set placed 0
    lassign [lindex $path 0] x0 y0
    foreach corner [lrange $path 1 end] {
        lassign $corner x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$placed < $count && $next <= $travelled + $length} {
            set fraction [expr {($next - $travelled) / double($length)}]
            set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
            set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
            set repeater [place_buffer ${prefix}_repeater_$placed $master $x $y $type]
            [$repeater findITerm A] connect $net
            set net [[$repeater findITerm Y] getNet]
            incr placed
            set next [expr {$next + $spacing}]
        }
        incr travelled $length
        set x0 $x1
        set y0 $y1
    }
    move_load $load $net
    return $count
}

# The glitch-free mux's output gate and the core test mux stand ahead of
# every core sink; in SLVT they take about 20 ps off the whole tree
# (top-cts-9 read with swapped cells).
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^u_clocks\.(u_switch\.u_or\.u_or|u_core_test_mux\.u_[a-z0-9_]+)$} [$inst getName]]} {
        continue
    }
    set name [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && $name ne [[$inst getMaster] getName]} {
        $inst swapMaster $master
        incr swapped
    }
}
puts "clock tree: $swapped gates of the core clock mux in SLVT"

set driver [$block findInst $::env(RAU_TREE_DRIVER)]
set root_net [[$driver findITerm Y] getNet]
set ::root_name [$root_net getName]
set root_name $::root_name
set gate_load [input_load $::env(RAU_TREE_GATE) CLK]

# A gate moved to its registers can stand far from its enable's driver,
# which placement put beside the gate's old place. Left alone, one such
# enable carried 60 fF, 271 ps of wire and 834 ps of slew to its gate,
# which the repair after the tree did not buffer, and setup read
# -83.5 ps there (top-cts-17). A gate whose enable's driver is farther
# than the enable distance takes the enable on a repeated wire of its
# own, as a signal net. Returns the repeaters placed.
set enable_repeaters 0
set enable_wires 0
proc repeat_enable {gate} {
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set source {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        }
    }
    if {$source eq {}} {
        return 0
    }
    lassign [pin_point $source 0] source_x source_y
    lassign [pin_point $enable 0] x y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$distance <= $::env(RAU_TREE_ENABLE_SPAN) * $::dbu} {
        return 0
    }
    incr ::enable_wires
    return [repeated_wire $net [list [list $source_x $source_y] [list $x $source_y] [list $x $y]] $enable \
        ${::root_name}_enable_$::enable_wires $::env(RAU_TREE_ENABLE_REPEATER) $::env(RAU_TREE_ENABLE_SPAN) SIGNAL]
}

# REGISTERS, MEMORIES AND GATES
set registers {}
set memories {}
set gates {}
set wide_gates {}
set partition_pins {}
foreach iterm [clock_sinks $root_net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "rau_port"} {
        lappend partition_pins [pin_point $iterm 0.0]
        continue
    }
    if {[$master isBlock]} {
        lappend memories [pin_point $iterm 1.0]
        continue
    }
    if {![string match ICG* [$master getName]]} {
        lappend registers [pin_point $iterm 1.0]
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads [lmap load [clock_sinks $gated] {pin_point $load 1.0}]
    # A gate stands at the middle of its registers, which placement spread
    # over as much as 100 um.
    if {[llength $loads] <= $::env(RAU_TREE_GATE_REGISTERS)} {
        $inst swapMaster [[ord::get_db] findMaster $::env(RAU_TREE_GATE)]
        lassign [centre $loads] x y
        $inst setLocation $x $y
        incr enable_repeaters [repeat_enable $inst]
        set taps [drive_groups [split_points $loads $::env(RAU_TREE_TAP_REGISTERS) $::env(RAU_TREE_TAP_SPAN)] \
            ${root_name}_gate_tap_[llength $gates] $::env(RAU_TREE_BUFFER)]
        foreach tap $taps {
            [lindex $tap 2] connect $gated
        }
        lappend gates [pin_point $iterm $gate_load]
        continue
    }

    # A wide gate moves to the middle of its registers' bounding box and
    # drives taps of its own, so it hangs on a column buffer beside the
    # branches. Its registers can spread over 180 um: placed at their mean,
    # the read mux's west gate stood 175 um from its farthest branch, whose
    # registers were the tree's latest (top-cts-11). Driving all its taps
    # as one net gave 42 loads over 283 um, 159 ps of wire and 515 ps of
    # slew on the placement estimate (top-cts-9), and that column set the
    # balance target for every other: the taps are therefore gathered
    # into branches of their own, as under the column buffers, and a far
    # branch gets repeaters.
    $inst swapMaster [[ord::get_db] findMaster $::env(RAU_TREE_WIDE_GATE)]
    lassign [box_centre $loads] x y
    $inst setLocation $x $y
    incr enable_repeaters [repeat_enable $inst]
    set prefix ${root_name}_gate_[llength $wide_gates]
    set taps [drive_groups [split_points $loads $::env(RAU_TREE_WIDE_TAP_REGISTERS) $::env(RAU_TREE_TAP_SPAN)] $prefix $::env(RAU_TREE_BUFFER)]
    set wide_branches [drive_groups [split_points $taps $::env(RAU_TREE_BRANCH_LOAD) $::env(RAU_TREE_WIDE_BRANCH_SPAN)] \
        ${prefix}_branch $::env(RAU_TREE_BUFFER)]
    # A strong buffer beside the gate drives the branch wires. Loaded with
    # them, the gate itself took 48 to 106 ps to the next cell, and the
    # wide gates' registers were the tree's latest (top-shift-11).
    set source $gated
    if {$::env(RAU_TREE_WIDE_DRIVER) ne ""} {
        set gate_driver [place_buffer ${prefix}_driver $::env(RAU_TREE_WIDE_DRIVER) $x $y]
        [$gate_driver findITerm A] connect $gated
        set source [[$gate_driver findITerm Y] getNet]
    }
    set index 0
    foreach branch $wide_branches {
        lassign $branch branch_x branch_y branch_input
        repeated_wire $source [list [list $x $y] [list $branch_x $y] [list $branch_x $branch_y]] $branch_input ${prefix}_wire_$index
        incr index
    }
    lappend wide_gates [pin_point $iterm [input_load $::env(RAU_TREE_WIDE_GATE) CLK]]
}

# TAPS AND BRANCHES
set taps [drive_groups [split_points $registers $::env(RAU_TREE_TAP_REGISTERS) $::env(RAU_TREE_TAP_SPAN)] ${root_name}_tap $::env(RAU_TREE_BUFFER)]
# Without a branch load, the column buffers drive the taps and gates.
if {$::env(RAU_TREE_BRANCH_LOAD) ne ""} {
    set branches [drive_groups [split_points [concat $taps $gates] $::env(RAU_TREE_BRANCH_LOAD) $::env(RAU_TREE_BRANCH_SPAN)] \
        ${root_name}_branch $::env(RAU_TREE_BUFFER)]
} else {
    set branches [concat $taps $gates]
}

# The memories have a tap to each bank pair, one cell above the registers.
set memory_taps [drive_groups [split_points $memories $::env(RAU_TREE_MEMORY_TAP_PINS)] \
    ${root_name}_memory $::env(RAU_TREE_BUFFER)]

# COLUMNS
# Equal columns over the span of the branches and wide gates. A column
# buffer stands at the centre of its own registers' loads, and the
# memories beyond the span join the end column on a repeated wire.
# Spread over the memory taps and partition pins as well, the columns
# all took the far ends' path length: the sinks' 95th percentile came
# 70 ps later on the placement estimate, and the latest 48 ps (trial on
# top-cts-11's placement).
set xs [lmap point [concat $branches $wide_gates] {lindex $point 0}]
set ::span_low [tcl::mathfunc::min {*}$xs]
set span_high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
set columns $::env(RAU_TREE_COLUMNS)
set ::column_width [expr {double($span_high - $::span_low) / $columns}]
set ::column_groups [lrepeat $columns {}]
foreach point [concat $branches $wide_gates $memory_taps] {
    set column [expr {int(([lindex $point 0] - $::span_low) / $::column_width)}]
    set column [expr {min(max($column, 0), $columns - 1)}]
    lset ::column_groups $column [concat [lindex $::column_groups $column] [list $point]]
}

# H-TREE
# The trunk runs a few microns under the bank row. Each node stands at the
# middle of the columns below it, so every column sees the same length of
# trunk from the hub.
set bank_row [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[string match fakeram* [[$inst getMaster] getName]] ? [lindex [$inst getLocation] 1] : 1e12}
}]]
set ::trunk_y [expr {round($bank_row - $::env(RAU_TREE_TRUNK_DEPTH) * $dbu)}]

# Build the nodes of one level over a range of columns. Returns the inputs
# of the buffers that the node above must drive, as points: the node's own
# buffer, or the column buffers of a single column.
proc build_node {first last level} {
    global column_groups span_low column_width trunk_y root_name
    set name ${root_name}_trunk_${level}_$first
    if {$first == $last} {
        set group [lindex $column_groups $first]
        if {![llength $group]} {
            return {}
        }

        # A column with many loads (the bank write gates gather near the
        # middle) is split so that no column buffer drives more than
        # RAU_TREE_COLUMN_LOADS of them.
        set inputs {}
        set part 0
        foreach part_group [split_points $group $::env(RAU_TREE_COLUMN_LOADS)] {
            set near {}
            foreach point $part_group {
                if {![string match ${root_name}_memory_* [[[lindex $point 2] getInst] getName]]} {
                    lappend near $point
                }
            }
            lassign [centre [expr {[llength $near] ? $near : $part_group}]] x y
            set buffer [place_buffer ${root_name}_column_${first}_$part $::env(RAU_TREE_TRUNK_BUFFER) $x $y]
            set net [[$buffer findITerm Y] getNet]
            set index 0
            foreach point $part_group {
                lassign $point load_x load_y iterm
                repeated_wire $net [list [list $x $y] [list $load_x $y] [list $load_x $load_y]] $iterm \
                    ${root_name}_column_${first}_${part}_$index
                incr index
            }
            lappend inputs [list $x $y [$buffer findITerm A]]
            incr part
        }
        return $inputs
    }
    set middle [expr {($first + $last + 1) / 2}]
    set children [concat [build_node $first [expr {$middle - 1}] [expr {$level + 1}]] \
        [build_node $middle $last [expr {$level + 1}]]]
    if {![llength $children]} {
        return {}
    }
    set x [expr {round($span_low + $middle * $column_width)}]
    set buffer [place_buffer $name $::env(RAU_TREE_TRUNK_BUFFER) $x $trunk_y]
    set net [[$buffer findITerm Y] getNet]
    if {$last == $first + 1} {
        lappend ::pair_nodes [list $x $net]
    }
    set index 0
    foreach child $children {
        lassign $child child_x child_y iterm
        repeated_wire $net [list [list $x $trunk_y] [list $child_x $trunk_y] [list $child_x $child_y]] \
            $iterm ${name}_$index
        incr index
    }
    return [list [list $x $trunk_y [$buffer findITerm A]]]
}

set ::pair_nodes {}
set hub [lindex [build_node 0 [expr {$columns - 1}] 0] 0]

# FEED FROM THE MUX
# A trunk buffer beside the mux takes its output, then the wire drops in
# the west strip to the trunk and runs east to the hub.
lassign [$driver getLocation] mux_x mux_y
set feed [place_buffer ${root_name}_feed $::env(RAU_TREE_TRUNK_BUFFER) $mux_x $mux_y]
set feed_net [[$feed findITerm Y] getNet]
[$feed findITerm A] connect $root_net
lassign $hub hub_x hub_y hub_input
set feed_repeaters [repeated_wire $feed_net [list [list $mux_x $mux_y] [list $mux_x $::trunk_y] [list $hub_x $::trunk_y]] \
    $hub_input ${root_name}_feed]

# PARTITION CLOCK PINS
# Each partition clock pin hangs on the trunk node nearest to it, one
# level above the columns: a buffer on the trunk under the pin drives a
# wire straight up over the bank row to a buffer beside the pin. The
# partitions had hung on a chain along the channel from the mux, whose
# error grew along it: read flat on the routed top, their registers came
# 509 ps (u_port0) to 637 ps (u_port6) after the mux in the chain's order
# (top-final-2).
foreach point $partition_pins {
    lassign $point pin_x pin_y iterm
    set nearest {}
    foreach node $::pair_nodes {
        if {$nearest eq {} || abs([lindex $node 0] - $pin_x) < abs([lindex $nearest 0] - $pin_x)} {
            set nearest $node
        }
    }
    set name ${root_name}_[[$iterm getInst] getName]
    set drop [place_buffer ${name}_drop $::env(RAU_TREE_TRUNK_BUFFER) $pin_x $::trunk_y]
    [$drop findITerm A] connect [lindex $nearest 1]
    set buffer [place_buffer $name $::env(RAU_TREE_BUFFER) $pin_x [expr {$pin_y - round(2 * $dbu)}]]
    [$buffer findITerm A] connect [[$drop findITerm Y] getNet]
    move_load $iterm [[$buffer findITerm Y] getNet]
}

puts "clock tree $root_name: [llength $registers] registers on [llength $taps] taps,\
    [llength $memories] memory pins on [llength $memory_taps] taps, [llength $gates] gates,\
    [llength $branches] branches, [llength $wide_gates] wide gates, $columns columns,\
    trunk at [expr {$::trunk_y / double($dbu)}] um, $feed_repeaters feed repeaters,\
    [llength $partition_pins] partition pins, $enable_wires gate enables on $enable_repeaters repeaters"

# POWER-UP DETECTOR TREE
# The detector's flops hung on one buffer on cclk_a beside the clock pin,
# and their wire to the flops gave 587 ps of slew on the extracted routes,
# so that they missed minimum pulse width (top-final-7). They now sit
# behind a test mux of their own, which placement put beside the switch's
# cclk_a gate (flow/rau_top/clock_cells.tcl) to keep their wire off
# cclk_a. A buffer beside the mux drives a repeated wire to a branch over
# taps at the flops. In a trial the tree builder cloned the mux's output
# gate for every flop and put delay cells on cclk_a to balance the clones
# against the gate, so it stays off these nets and off cclk_a.
set detector_mux [$block findInst $::env(RAU_DETECTOR_MUX).u_nand_out]
lassign [$detector_mux getLocation] detector_x detector_y
set detector_net [[$detector_mux findITerm Y] getNet]
set detector_name [$detector_net getName]
set detector_sinks [lmap iterm [clock_sinks $detector_net] {pin_point $iterm 1.0}]
set detector_taps [drive_groups [split_points $detector_sinks $::env(RAU_TREE_TAP_REGISTERS) $::env(RAU_TREE_TAP_SPAN)] \
    ${detector_name}_tap $::env(RAU_TREE_BUFFER)]
lassign [centre $detector_taps] branch_x branch_y
set detector_branch [place_buffer ${detector_name}_branch $::env(RAU_TREE_BUFFER) $branch_x $branch_y]
foreach tap $detector_taps {
    [lindex $tap 2] connect [[$detector_branch findITerm Y] getNet]
}
set detector_feed [place_buffer ${detector_name}_feed $::env(RAU_TREE_TRUNK_BUFFER) $detector_x $detector_y]
[$detector_feed findITerm A] connect $detector_net
set detector_repeaters [repeated_wire [[$detector_feed findITerm Y] getNet] \
    [list [list $detector_x $detector_y] [list $branch_x $detector_y] [list $branch_x $branch_y]] \
    [$detector_branch findITerm A] ${detector_name}_feed]
puts "clock tree $detector_name: [llength $detector_sinks] registers on [llength $detector_taps] taps,\
    $detector_repeaters feed repeaters"

# KEEP THE TREE BUILDER OFF
set skipped {}
foreach net [$block getNets] {
    if {[$net getName] eq $root_name || [string match ${root_name}_* [$net getName]]} {
        lappend skipped [$net getName]
    }
    if {[$net getName] eq $detector_name || [string match ${detector_name}_* [$net getName]]} {
        lappend skipped [$net getName]
    }
}
lappend skipped [[[$block findBTerm cclk_a] getNet] getName]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
# Gates can stand behind gates, so repeat until no gated net is added.
set added 1
while {$added} {
    set added 0
    foreach inst $gates {
        set gated [[[$inst findITerm GCLK] getNet] getName]
        if {[[[$inst findITerm CLK] getNet] getName] in $skipped && $gated ni $skipped} {
            lappend skipped $gated
            set added 1
        }
    }
}
# The option takes patterns, and an escaped bracket inside a list of them
# reaches the matcher doubled, so that net is not skipped and gets a tree
# of its own. The escapes are dropped here.
set_cts_config -skip_nets [lmap name $skipped {string map {\\ {}} $name}]
