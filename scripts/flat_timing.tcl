source $::env(RAU_ROOT)/scripts/flat_read.tcl

# WORST SLACK AND TNS BY CAPTURING CLOCK
# One path an endpoint. Paths with no capturing clock (set_max_delay from a
# port, for example) are listed under "none".
set report [open $::env(CHECK_REPORT) w]
foreach {check side} {setup max hold min} {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set clock [$path_end target_clk]
        set name [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}]
        set slack [expr {1e12 * [$path_end slack]}]
        if {![dict exists $worst $name]} {
            dict set worst $name $slack
            dict set total $name 0.0
            dict set failing $name 0
        }
        dict set worst $name [expr {min([dict get $worst $name], $slack)}]
        if {$slack < 0.0} {
            dict set total $name [expr {[dict get $total $name] + $slack}]
            dict incr failing $name
        }
    }
    if {![dict size $worst]} {
        error "flat_timing: no $check paths in $mode at $corner"
    }
    foreach name [lsort [dict keys $worst]] {
        set line [format "TIMING %s %s %s %s %s %s wns %.1f tns %.1f failing %d" $level $view $mode $corner $check $name \
            [dict get $worst $name] [dict get $total $name] [dict get $failing $name]]
        puts $line
        puts $report $line
    }
}
close $report

# Worst paths for the record.
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
