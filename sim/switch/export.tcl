source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWITCH_DB)
source $::env(LAYER_PARASITICS_FILE)

set output $::env(SWITCH_OUT)
file mkdir $output

# PORT DRIVERS
# No SDC is read, so that case analysis leaves both core clocks in the
# delay calculation. Every input gets the specification's port driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10.0 [all_outputs]

# PARASITICS
set spef $::env(SWITCH_SPEF)
if {$spef eq ""} {
    estimate_parasitics -placement
    puts "export: wires estimated from placement"
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    puts "export: parasitics from $spef"
}

# NETLIST AND DELAYS
write_verilog -remove_cells [find_physical_only_masters] $output/netlist.v
foreach corner $::env(CORNERS) {
    write_sdf -corner $corner -divider / -digits 4 -no_timestamp $output/$corner.sdf
}
puts "export: done"
