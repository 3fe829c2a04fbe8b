set failures {}

# UNMATCHED CONSTRAINTS
# OpenSTA only warns when a pattern matches nothing; count those warnings.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} {
        lappend ::unmatched $msg
    }
    ::sta::sta_warn_plain $id $msg
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)
read_sdc $::env(RAU_SDC)
foreach message $unmatched {
    lappend failures "constraint matches nothing: $message"
}

# UNCONSTRAINED ENDPOINTS
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    lappend failures "[lindex $error 0] [lrange $error 1 10]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other box_other} $boxes {
        lassign $box_other x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $corners
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        lappend failures "supply net [$net getName] has no grid"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FLOW GATE FAIL $::env(SIGNOFF_MODE): $failure"
    }
    exit 1
}
puts "FLOW GATE PASS $::env(SIGNOFF_MODE): [expr {[llength $boxes] / 2}] macros legal, constraints matched, endpoints constrained"
