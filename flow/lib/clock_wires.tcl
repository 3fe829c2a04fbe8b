source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# CLOCK WIRES
# For each cell of the hand-built core tree (and the wire buffers that
# repair put into it), the late arrival at SS at its input and output and
# the largest wire delay from its output to a load, in ps, on the stage's
# own parasitics: placement estimate before global route, global routes
# after it. The table shows where a tree balanced on one estimate lands on
# another.
set stage [file rootname [file tail $::env(FLOW_DB)]]
set ::clock_tree_built 1
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string index $stage 0] == 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set out [open $::env(CLOCK_WIRES_OUT) w]
puts $out "# cell net input_arrival output_arrival worst_wire fanout worst_load"
foreach inst [get_cells {core_clk_* clkdelay_* wire*}] {
    set opin [get_pins -of_objects $inst -filter "direction==output"]
    set ipin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    set net [get_nets -of_objects $opin]
    if {[llength $net] == 0 || [llength $ipin] == 0} {
        continue
    }
    set dbnet [[ord::get_db_block] findNet [get_full_name $net]]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ne "CLOCK"} {
        continue
    }
    set a_in [get_property $ipin arrival_max_rise]
    set a_out [get_property $opin arrival_max_rise]
    if {![string is double -strict $a_in] || ![string is double -strict $a_out]} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set worst 0.0
    set worst_load -
    foreach load $loads {
        set a [get_property $load arrival_max_rise]
        if {[string is double -strict $a] && $a - $a_out > $worst} {
            set worst [expr {$a - $a_out}]
            set worst_load [get_full_name $load]
        }
    }
    puts $out [format "%s %s %.1f %.1f %.1f %d %s" [get_full_name $inst] [get_full_name $net] \
        $a_in $a_out $worst [llength $loads] $worst_load]
}
close $out
puts "clock_wires: done"
