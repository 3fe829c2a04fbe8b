# CORE TREE BALANCE AFTER THE TREE
# The H-tree's columns, and the subtrees below them, differ in load, depth
# and wire. The tree is balanced here on the placement estimate as the
# balance stage does on the global routes (flow/lib/tree_balance.tcl).
# Columns were first delayed as a whole, towards the latest column, which
# left the subtrees inside a column apart: a slot memory on a column with
# five delay cells was clocked 232 ps after its partner memory on a
# column with two. The tree step's setup repair then ran 25 minutes and
# ended at -135.7 ps, with 47 of its 273 failing endpoints at that
# memory's write data (top-cts-11).
if {$::env(RAU_ROOT_BUFFER) ne ""} {
    source $::env(RAU_FLOW)/rau_top/root_buffer.tcl
}
source $::env(RAU_FLOW)/lib/clock_latency.tcl
source $::env(RAU_FLOW)/lib/tree_balance.tcl

set ::delay_cell [lindex [get_lib_cells $::env(RAU_CLOCK_DELAY_CELL)] 0]
set ::lib_file $::env(RAU_PORT_VIEWS)/rau_port_slow.lib
set ::balance_prefix clkdelay_core_
set ::balance_max_cells $::env(RAU_TREE_BALANCE_MAX_CELLS)
set ::inserted 0

set root [[[[ord::get_db_block] findInst $::env(RAU_TREE_DRIVER)] findITerm Y] getNet]
set sorted [survey $root "tree step before"]
set target [lindex $sorted [expr {int([llength $sorted] * $::env(RAU_TREE_BALANCE_PERCENTILE) / 100.0)}]]
puts [format "clock balance: target %.1f ps, the p%s of the sinks" $target $::env(RAU_TREE_BALANCE_PERCENTILE)]
balance $root 0.0 $target
puts "clock balance: $::inserted delay cells"
survey $root "tree step after"

# PARTITION AND LANE PINS
source $::env(RAU_FLOW)/rau_top/clock_balance.tcl
