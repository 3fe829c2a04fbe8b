read_db $::env(FLOW_DB)
if {[info exists ::env(CHECK_CHANGE)]} {
    source $::env(CHECK_CHANGE)
}
set block [ord::get_db_block]
set design [$block getName]

# CELL COUNT BY THRESHOLD
# Every placed standard cell counts, physical-only cells (taps, fillers,
# decaps) aside, and neither macros nor partitions.
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        error "slvt_share: $name of [$inst getName] has no threshold suffix"
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    error "slvt_share: no standard cells in $design"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= 32.0 ? "PASS" : "MISS"}]
set line [format "SLVT %s cells %d rvt %d lvt %d slvt %d share %.1f limit 32 %s" \
    $design $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $verdict]
puts $line
set report [open $::env(CHECK_REPORT) w]
puts $report $line
close $report
