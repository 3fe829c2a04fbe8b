set block [ord::get_db_block]
set db [ord::get_db]

proc chain_flops {block index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        set pending [list $net]
        while {[llength $pending] && $next eq "NULL"} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    set next $inst
                } elseif {[string match BUF* $master] && $pin eq "A"} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

set core_chain [chain_flops $block 0]
set lane_chain [chain_flops $block 1]
if {[llength $core_chain] < 300 || [llength $lane_chain] < 300} {
    error "scan_bad: chains of [llength $core_chain] and [llength $lane_chain] flops are too short to plant in"
}

# SWAPPED LINKS
set first [[lindex $core_chain 100] findITerm SI]
set second [[lindex $core_chain 200] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# SCAN ENABLE TIED LOW
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_bad_tie]
set tie_net [odb::dbNet_create $block scan_bad_tie_net]
[$tie findITerm L] connect $tie_net
set enable [[lindex $lane_chain 50] findITerm SE]
$enable disconnect
$enable connect $tie_net

# TREE CROSSING
set clock [[lindex $lane_chain 300] findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm cclk] getNet]

# SYNCHRONIZER AT THE END
set last [lindex $core_chain end]
$last rename "u_fifo.u_sync_planted.sync_meta"
