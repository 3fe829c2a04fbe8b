# HOLD AT THE BANK MEMORIES
# The partitions write the bank memories straight from their own
# registers, and a memory input needs 50 ps of hold at every corner (10%
# more with the derate of a typical-only view). Each input that still
# misses hold on the global routes gets a chain of delay cells sized from
# its slacks, which is far quicker than the resizer's hold repair, one
# buffer at a time, over two thousand pins: the count from its hold slack
# at the given FF delay a cell, capped by its setup slack at 2.5 times
# that delay at SS. Slacks are read first, since a query between
# insertions updates timing each time.
# At the tree step, on the placement estimate, the same padding took 4,560
# delay cells for 2,202 inputs, where the resizer had used about 1,100 of
# its 3,522 hold buffers for them (trial on top-cts-10's placement), so
# the tree step leaves them to the resizer.
proc pad_memory_inputs {pattern cell_name step margin prefix} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set cell [lindex [get_lib_cells $cell_name] 0]
    set pads {}
    foreach memory [get_cells -filter "ref_name =~ $pattern"] {
        foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
            set hold_slack [get_property $pin slack_min]
            set setup_slack [get_property $pin slack_max]
            if {$hold_slack eq "INF" || $setup_slack eq "INF"} {
                continue
            }
            set needed [expr {int(ceil(($margin - $hold_slack) / $step))}]
            set allowed [expr {int(floor($setup_slack / (2.5 * $step))) - 1}]
            set count [expr {min($needed, $allowed)}]
            if {$count > 0} {
                lappend pads [list $pin $count]
            }
        }
    }
    set cells 0
    foreach pad $pads {
        lassign $pad pin count
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0 - 1.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer ${prefix}_[incr cells]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
                -buffer_name $buffer -net_name ${buffer}_net
        }
    }
    puts "memory hold: [llength $pads] bank memory inputs padded with $cells delay cells"
}
