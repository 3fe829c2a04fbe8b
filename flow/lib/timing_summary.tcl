# Slacks in ps.
proc slack {corner side} {
    return [list [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
}
foreach corner {slow fast} {
    puts [format "TIMING %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
        $::env(SIGNOFF_MODE) $corner {*}[slack $corner max] {*}[slack $corner min]]
}
report_checks -corner slow -path_delay max -group_path_count 12 -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 6 -fields {slew} -digits 1

# CLOCKS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
}
report_clock_skew -setup -scenes slow -include_internal_latency -digits 1
report_clock_skew -hold -scenes fast -include_internal_latency -digits 1

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "CELLS %d area %.1f um2 slvt %.1f%%" $cells [expr {$area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}]]
