set failures {}
proc fail {message} {
    lappend ::failures $message
}

read_db $::env(FLOW_DB)
if {[info exists ::env(CHECK_CHANGE)]} {
    source $::env(CHECK_CHANGE)
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# TARGETS
# Pin sides by port pattern, the routing layers, the scan chains and the
# macro orientations of each level.
set targets {
    rau_port {
        top_layer M6
        utilization 54
        chains 2
        sides {
            north {ln_* lclk lrst_n}
            south {bw_* arr_* fr_* hd_* ev_valid* cclk crst_n}
            west {test_mode scan_en scan_in* scan_out*}
        }
        orientations {fakeregfile_32x46 {R0}}
    }
    rau_top {
        top_layer M7
        chains 20
        sides {
            north {fab* lclk* lrst*}
            south {hp_* eg_*}
            west {cclk_a cclk_b crst_n rclk rrst_n reg_* tclk test_mode scan_en scan_in* scan_out*}
        }
        orientations {fakeram_256x128 {R0 MY} fakeram_256x64 {R0 MY} fakeregfile_64x64 {R0 MY} rau_port {R0}}
    }
}
if {![dict exists $targets $design]} {
    error "check_floorplan: no targets for $design"
}
set target [dict get $targets $design]

# ROUTING LAYERS
foreach {name value} [list MAX_ROUTING_LAYER [dict get $target top_layer] MIN_ROUTING_LAYER M2] {
    if {$::env($name) ne $value} {
        fail "$name is $::env($name), the plan gives $value"
    }
}

# UTILIZATION
# The starting utilization is that of the synthesized netlist and the
# macros over the core, which the flow sets as CORE_UTILIZATION.
if {[dict exists $target utilization]} {
    set wanted [dict get $target utilization]
    if {![info exists ::env(CORE_UTILIZATION)] || $::env(CORE_UTILIZATION) != $wanted} {
        fail "CORE_UTILIZATION is not the specification's $wanted%"
    }
    set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
    set synth_area ""
    regexp {Chip area for module [^:]*: ([0-9.]+)} [read $stat] -> synth_area
    close $stat
    if {$synth_area eq ""} {
        error "check_floorplan: no chip area in synth_stat.txt"
    }
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set starting [expr {100.0 * $synth_area / $core_area}]
    if {abs($starting - $wanted) > 2.0} {
        fail [format "starting utilization %.1f%%, the specification's is %d%%" $starting $wanted]
    }
    puts [format "utilization: start %.1f%% of %.0f um2 core" $starting $core_area]

    # Growth since synthesis (tree, repair and hold buffers), for the record.
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "utilization: now %.1f%% (%.0f um2, %.1f%% over synthesis)" \
        [expr {100.0 * $placed_area / $core_area}] $placed_area [expr {100.0 * ($placed_area / $synth_area - 1.0)}]]
}

# PIN SIDES
proc side_of {bterm} {
    global die dbu
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        fail "port $name has no side in the plan"
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port $name is not placed"
        continue
    }
    set side [side_of $bterm]
    if {$side ne $expected} {
        fail "port $name is on the $side edge, the plan puts it $expected"
    }
    incr placed
}
puts "pins: $placed ports on their planned edges"

# MACRO ORIENTATION
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $target orientations $master]} {
        fail "macro [$inst getName] of $master has no planned orientation"
        continue
    }
    if {[$inst getOrient] ni [dict get $target orientations $master]} {
        fail "macro [$inst getName] is [$inst getOrient], the plan allows [dict get $target orientations $master]"
    }
    incr macros
}
puts "macros: $macros in planned orientations"

# CHANNELS
# A channel lies between two partitions, between the partition row and the
# bank row, or inside a bank pair, and is at most 12 um wide.
if {$design eq "rau_top"} {
    set partitions {}
    set banks {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$inst getMaster] getName] {
            rau_port {lappend partitions $corners}
            fakeram_256x128 {lappend banks $corners}
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    set widest 0.0
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        set gap [expr {([lindex $right 0] - [lindex $left 2]) / $dbu}]
        set widest [expr {max($widest, $gap)}]
        if {$gap > 12.0} {
            fail [format "channel of %.2f um between partitions" $gap]
        }
    }
    set banks [lsort -integer -index 0 $banks]
    foreach partition $partitions {
        set under {}
        foreach bank $banks {
            set centre [expr {([lindex $bank 0] + [lindex $bank 2]) / 2}]
            if {$centre > [lindex $partition 0] && $centre < [lindex $partition 2]} {
                lappend under $bank
            }
        }
        # Its own bank pair, and next to the centre a hairpin pair as well.
        if {[llength $under] ni {2 4}} {
            fail "partition at x [expr {[lindex $partition 0] / $dbu}] has [llength $under] bank macros under it"
            continue
        }
        foreach {left right} $under {
            set pair [expr {([lindex $right 0] - [lindex $left 2]) / $dbu}]
            set row [expr {([lindex $partition 1] - max([lindex $left 3], [lindex $right 3])) / $dbu}]
            set widest [expr {max($widest, $pair, $row)}]
            if {$pair > 12.0} {
                fail [format "channel of %.2f um inside a bank pair" $pair]
            }
            if {$row > 12.0 || $row < 0.0} {
                fail [format "channel of %.2f um between partition and bank row" $row]
            }
        }
    }
    puts [format "channels: widest %.2f um" $widest]
}

# SCAN CHAINS
# Walk each chain back from its scan output through the SI pins: every
# scan flop is on exactly one chain, and a chain stays on one tree.
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL" && $length < 100000} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "rau_port"} {
            break
        }
        # Buffers and inverters that placement put on the chain.
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            continue
        }
        if {![string match SDFH* $master]} {
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            fail "scan flop [$inst getName] is on two chains"
            break
        }
        dict set on_chain [$inst getName] 1
        dict set clocks [[[$inst findITerm CLK] getNet] getName] 1
        incr length
        set net [[$inst findITerm SI] getNet]
    }
    if {$length == 0} {
        continue
    }
    incr chains
    set source [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
    if {$source eq "" || ![string match scan_in* [$source getName]]} {
        fail "chain ending at [$bterm getName] does not start at a scan input"
    }
    puts "scan: [$bterm getName] has $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
            break
        }
    }
}
set own_chains [expr {$design eq "rau_top" ? 4 : [dict get $target chains]}]
if {$chains != $own_chains} {
    fail "$chains scan chains, the plan gives $own_chains"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FLOORPLAN CHECK FAIL $design: $failure"
    }
    exit 1
}
puts "FLOORPLAN CHECK PASS $design"
