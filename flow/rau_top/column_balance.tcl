# COLUMN BALANCE
# The H-tree columns differ in load and in the length of their last wire.
# Each column whose registers and memory clock pins arrive early is
# delayed at its input, one delay cell at a time, towards the latest
# column. The latest column and so the tree's insertion stay as they are.
# The memory clock pins count as sinks: left out, the four columns that
# hold only memory taps were never delayed, the memories arrived from
# 542 ps after the mux against 692 to 728 ps for the partitions'
# registers that write them, and the bank memories' write data from the
# partitions took most of the tree step's 2,744 hold buffers (top-cts-9).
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

proc pin_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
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
set target [tcl::mathfunc::max {*}[lmap column $columns {pin_mean [lindex $column 1]}]]
set delay_cell [lindex [get_lib_cells $::env(RAU_CLOCK_DELAY_CELL)] 0]
foreach column $columns {
    lassign $column name sinks
    set input [get_pins $name/A]
    set count 0
    set arrival [pin_mean $sinks]
    set step 20.0
    while {$target - $arrival > $step / 2.0 && $count < 20} {
        set box [[sta::sta_to_db_pin $input] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]
        insert_buffer -buffer_cell $delay_cell -load_pins [list $input] -location [list $x $y] \
            -buffer_name clkdelay_${name}_$count -net_name clkdelay_${name}_${count}_net
        incr count
        set before $arrival
        set arrival [pin_mean $sinks]
        set step [expr {max($arrival - $before, 5.0)}]
    }
    puts [format "column balance: %s %d delay cells, %.1f ps against %.1f ps" $name $count $arrival $target]
}

# PARTITION AND LANE PINS
source $::env(RAU_FLOW)/rau_top/clock_balance.tcl
