# COLUMN BALANCE
# The H-tree columns differ in load and in the length of their last wire.
# Each column whose latest register or memory clock pin is early is
# delayed at its input, one delay cell at a time, towards the latest
# column, so the tree's insertion stays as it is. The memory clock pins
# count as sinks: left out, the four columns that hold only memory taps
# were never delayed, the memories arrived from 542 ps after the mux
# against 692 to 728 ps for the partitions' registers that write them,
# and the bank memories' write data from the partitions took most of the
# tree step's 2,744 hold buffers (top-cts-9). Columns were first lined up
# by their mean arrival, which delayed a column with a late tail past
# the latest one: on top-bal-11's global routes the latest register
# arrived 46 ps later through such a delay than it would have without.
proc column_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            lappend sinks {*}[column_sinks [[$inst findITerm $output] getNet]]
        } elseif {[[$inst getMaster] getName] ne "rau_port"} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

proc pin_latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
    if {[regexp {_column_\d+_\d+$} [$inst getName]]} {
        set sinks [column_sinks [[$inst findITerm Y] getNet]]
        if {[llength $sinks]} {
            lappend columns [list [$inst getName] $sinks]
        }
    }
}
set target [tcl::mathfunc::max {*}[lmap column $columns {pin_latest [lindex $column 1]}]]
set delay_cell [lindex [get_lib_cells $::env(RAU_CLOCK_DELAY_CELL)] 0]
foreach column $columns {
    lassign $column name sinks
    set input [get_pins $name/A]
    set count 0
    set arrival [pin_latest $sinks]
    # A cell is added only where the gap is over three quarters of the
    # last cell's delay, so that no column passes the target by more than
    # a quarter of a cell.
    set step 40.0
    while {$target - $arrival > 0.75 * $step && $count < 20} {
        set box [[sta::sta_to_db_pin $input] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]
        insert_buffer -buffer_cell $delay_cell -load_pins [list $input] -location [list $x $y] \
            -buffer_name clkdelay_${name}_$count -net_name clkdelay_${name}_${count}_net
        incr count
        set before $arrival
        set arrival [pin_latest $sinks]
        set step [expr {max($arrival - $before, 5.0)}]
    }
    puts [format "column balance: %s %d delay cells, %.1f ps against %.1f ps" $name $count $arrival $target]
}

# PARTITION AND LANE PINS
source $::env(RAU_FLOW)/rau_top/clock_balance.tcl
