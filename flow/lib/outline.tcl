# Size of the hardened partition's abstract in um.
proc partition_size {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster rau_port]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower left corner of partition p in the top's row, on the placement grid.
proc partition_origin {port} {
    lassign [partition_size] width height
    set x [expr {$::env(RAU_WEST_STRIP) + $port * ($width + $::env(RAU_CHANNEL))}]
    set y [expr {$::env(RAU_MARGIN) + $::env(RAU_SOUTH_STRIP) + 84.0 + $::env(RAU_CHANNEL)}]
    return [list [expr {0.054 * round($x / 0.054)}] [expr {0.270 * round($y / 0.270)}]]
}
