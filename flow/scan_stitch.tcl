set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

# The port or named instance at the root of the clock that reaches a pin.
# Roots are remembered by net, since thousands of flops share each one.
# The flow sources this file inside a procedure, hence the global name.
set ::scan_root_of [dict create]
proc clock_root {iterm roots} {
    global scan_root_of
    set net [$iterm getNet]
    set path {}
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $scan_root_of $net]} {
            set root [dict get $scan_root_of $net]
            break
        }
        lappend path $net
        set input_port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set input_port [$bterm getName]
            }
        }
        if {$input_port ne ""} {
            set root $input_port
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[$inst getName] in $roots} {
            set root [$inst getName]
            break
        }
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] ni {ENA SE}} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    foreach seen $path {
        dict set scan_root_of $seen $root
    }
    return $root
}

set roots [dict keys $::env(RAU_SCAN_CHAINS)]
set joins [expr {[info exists ::env(RAU_SCAN_JOIN)] ? $::env(RAU_SCAN_JOIN) : {}}]
set flops [dict create]
foreach root $roots {
    dict set flops $root {}
}
set orphans 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set tree [clock_root [$inst findITerm CLK] [concat $roots [dict keys $joins]]]
    set root [expr {[dict exists $joins $tree] ? [dict get $joins $tree] : $tree}]
    if {$root ni $roots} {
        incr orphans
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set gate [[[$inst findITerm CLK] getNet] getName]
    dict lappend flops $root [list $row $key $inst $gate $x $y $tree]
}
if {$orphans} {
    error "scan stitch: $orphans scan flops reach none of the roots $roots"
}

# Drive a scan output from a chain's last net through a port buffer, so
# that the wire outside never loads a functional flop. The RTL ties the
# output low, and that tie cell and its net are removed once the port
# leaves them.
proc drive_scan_output {index net} {
    set block [ord::get_db_block]
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RAU_PORT_BUFFER)] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $output connect $port_net
    set box [$output getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Flops are grouped by the net on their clock pin, so that most links stay
# on one branch of the tree. In plain serpentine order most links crossed
# between gated and free branches, and hold repair took over 2,000 buffers.
proc group_order {entries band} {
    set groups [dict create]
    foreach entry $entries {
        dict lappend groups [lindex $entry 3] $entry
    }
    set centres {}
    dict for {gate members} $groups {
        set sx 0.0
        set sy 0.0
        foreach member $members {
            set sx [expr {$sx + [lindex $member 4]}]
            set sy [expr {$sy + [lindex $member 5]}]
        }
        set n [llength $members]
        set row [expr {int($sy / $n) / $band}]
        set key [expr {$row % 2 ? -$sx / $n : $sx / $n}]
        lappend centres [list $row $key $gate]
    }
    set ordered {}
    foreach centre [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
        set members [dict get $groups [lindex $centre 2]]
        lappend ordered {*}[lsort -integer -index 0 [lsort -integer -index 1 $members]]
    }
    return $ordered
}

# LOCKUP LATCHES
# A chain that passes from one tree to another (a joined tree's flops
# after the chain root's own) does so through a latch that is open while
# the earlier tree's clock is low, so the later tree's flops take the
# shifted bit half a period after it is launched, whatever the skew
# between the two trees. The latch hangs on the earlier tree's root net
# and stands at the later tree's first flop.
set ::scan_lockups 0
proc lockup_latch {source tree entry} {
    set block [ord::get_db_block]
    set name scan_lockup_$::scan_lockups
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RAU_SCAN_LOCKUP)] $name]
    set output [odb::dbNet_create $block ${name}_q]
    incr ::scan_lockups
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[[$block findInst $tree] findITerm Y] getNet]
    [$latch findITerm Q] connect $output
    $latch setLocation [lindex $entry 4] [lindex $entry 5]
    $latch setPlacementStatus PLACED
    return $output
}

# CHAINS
# Groups in serpentine order of their centres, cut into equal runs. The
# chain root's own flops come first, then each joined tree's in turn.
foreach root $roots {
    set by_tree [dict create $root {}]
    foreach entry [dict get $flops $root] {
        dict lappend by_tree [lindex $entry 6] $entry
    }
    set ordered {}
    dict for {tree entries} $by_tree {
        lappend ordered {*}[group_order $entries $band]
    }
    set indices [dict get $::env(RAU_SCAN_CHAINS) $root]
    set count [llength $ordered]
    set runs [llength $indices]
    for {set run 0} {$run < $runs} {incr run} {
        set index [lindex $indices $run]
        set first [expr {$run * $count / $runs}]
        set last [expr {($run + 1) * $count / $runs - 1}]
        set source [[$block findBTerm "scan_in\[$index\]"] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in_$index"]
            [$block findBTerm "scan_in\[$index\]"] connect $source
        }
        set tree ""
        foreach entry [lrange $ordered $first $last] {
            if {$tree ne "" && [lindex $entry 6] ne $tree} {
                set source [lockup_latch $source $tree $entry]
            }
            set tree [lindex $entry 6]
            set inst [lindex $entry 2]
            set shift_in [$inst findITerm SI]
            if {[$shift_in getNet] ne "NULL"} {
                $shift_in disconnect
            }
            $shift_in connect $source
            set source [[$inst findITerm QN] getNet]
        }
        drive_scan_output $index $source
        puts "scan stitch: chain $index on $root, [expr {$last - $first + 1}] flops, $::scan_lockups lockup latches so far"
    }
}

# PARTITION CHAINS
# A hardened partition's own chains leave by its scan outputs, which go
# straight to the top's; RAU_SCAN_BLOCKS pairs each instance with the
# index of its first top scan output.
if {[info exists ::env(RAU_SCAN_BLOCKS)]} {
    dict for {name first} $::env(RAU_SCAN_BLOCKS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan stitch: no instance $name"
        }
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
                $iterm connect $net
            }
            drive_scan_output [expr {$first + $bit}] $net
        }
    }
}
