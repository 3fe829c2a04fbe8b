# Split pins {x y iterm} at the median of the longer side until each group
# holds at most fanout pins within a square of span.
proc scan_enable_groups {pins fanout span} {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $fanout && $width <= $span && $height <= $span} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [scan_enable_groups [lrange $sorted $half end] $fanout $span]]
}

# SCAN ENABLE TREE
# Left to repair_design, the net of some 24,500 scan enable pins took
# about 5 ns at SS to its far loads and missed setup in shift. It is built
# here as a tree by location instead, and the port drives it through one
# buffer beside the pin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

set pins {}
foreach iterm [$port_net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set loads [llength $pins]

# Levels from the loads up
# Each level doubles the span, so the levels near the root cross the die
# and take the strong cells.
set masters {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set span [expr {40.0 * $dbu}]
set level 0
set buffers 0
set ::scan_repeaters 0

# Macro and partition outlines
# A repeater that would fall on one is moved 3 um past its nearest edge,
# clear of the halo, to avoid a long move in detailed placement.
set ::scan_outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::scan_outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]

# Repeaters every 100 um from a load pin at x y back towards its source at
# sx sy; returns the pin that the source net must then reach. The flow
# sources this file inside a procedure, hence the global names.
proc repeat_towards {iterm x y sx sy name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set reach [expr {100.0 * $dbu}]
    set clearance [expr {round(3.0 * $dbu)}]
    set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set steps [expr {int((abs($x - $sx) + abs($y - $sy)) / $reach)}]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set repeater [odb::dbInst_create $block $repeater_master ${name}_${step}_$::scan_repeaters]
        set link [odb::dbNet_create $block ${name}_${step}_${::scan_repeaters}_net]
        $iterm connect $link
        [$repeater findITerm Y] connect $link
        set rx [expr {round($x + ($sx - $x) * $fraction)}]
        set ry [expr {round($y + ($sy - $y) * $fraction)}]
        foreach outline $::scan_outlines {
            lassign $outline x0 y0 x1 y1
            if {$rx > $x0 && $rx < $x1 && $ry > $y0 && $ry < $y1} {
                set escapes [list [list [expr {$rx - $x0}] [expr {$x0 - $clearance}] $ry] \
                    [list [expr {$x1 - $rx}] [expr {$x1 + $clearance}] $ry] \
                    [list [expr {$ry - $y0}] $rx [expr {$y0 - $clearance}]] \
                    [list [expr {$y1 - $ry}] $rx [expr {$y1 + $clearance}]]]
                lassign [lindex [lsort -integer -index 0 $escapes] 0] distance rx ry
                break
            }
        }
        set rx [expr {min(max($rx, [$core xMin]), [$core xMax] - [$repeater_master getWidth])}]
        set ry [expr {min(max($ry, [$core yMin]), [$core yMax] - [$repeater_master getHeight])}]
        $repeater setLocation $rx $ry
        $repeater setPlacementStatus PLACED
        set iterm [$repeater findITerm A]
        incr ::scan_repeaters
    }
    return $iterm
}
while {[llength $pins] > 1} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, 3)}]]]
    set next {}
    set index 0
    foreach group [scan_enable_groups $pins 24 $span] {
        if {[llength $group] == 1} {
            lappend next [lindex $group 0]
            continue
        }

        # Buffer at the cell nearest the centre
        # A partition pin is passed over, so that no buffer lands inside
        # a partition for detailed placement to carry out.
        set cx [expr {([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]]) / [llength $group]}]
        set cy [expr {([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]]) / [llength $group]}]
        set site [list $cx $cy]
        set nearest {}
        foreach pin $group {
            lassign $pin x y iterm
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
                set site [list $x $y]
            }
        }

        set name scan_en_tree_${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net

        # Repeaters on long branches
        # Branches of the upper levels are repeated here every 100 um with
        # LVT cells. repair_design repeats them with RVT cells about 200 um
        # apart, which costs 0.14 ns across the die at SS.
        lassign $site sx sy
        foreach pin $group {
            lassign $pin x y iterm
            $iterm disconnect
            [repeat_towards $iterm $x $y $sx $sy $name] connect $net
        }
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        lappend next [list {*}$site [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set pins $next
    set span [expr {2 * $span}]
    incr level
}

# Port buffer
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_en_tree_port]
set net [odb::dbNet_create $block scan_en_tree_root]
set root [lindex $pins 0 2]
$root disconnect
$root connect $net
[$buffer findITerm Y] connect $net
[$buffer findITerm A] connect $port_net
set box [$port getBBox]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
incr buffers
puts "scan enable: $loads loads, $level levels, $buffers buffers, $::scan_repeaters repeaters"

# SCAN INPUTS
# The flow's modes hold the scan inputs at 0, so buffer_ports passes them
# over, and each port drove its chain's first flop directly, 430 to 712 um
# from the west edge for three chains, at up to 5.4 ns of slew at SS
# (top-final-5). Each gets a port buffer here and repeaters on the way, as
# the scan enable tree's branches do, since repair_design left the wire of
# a port buffer alone on its estimates (trial at placement).
set scan_inputs 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
        continue
    }
    set port_net [$port getNet]
    if {$port_net eq "NULL" || ![llength [$port_net getITerms]]} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RAU_PORT_BUFFER)] scan_in_buffer_$index]
    set net [odb::dbNet_create $block scan_in_chain_$index]
    set box [$port getBBox]
    set sx [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set sy [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    foreach iterm [$port_net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        [repeat_towards $iterm $x $y $sx $sy scan_in_$index] connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus PLACED
    incr scan_inputs
}
puts "scan inputs: $scan_inputs port buffers, $::scan_repeaters repeaters in all"
