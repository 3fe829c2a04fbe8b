source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)
source $::env(LAYER_PARASITICS_FILE)

# Before routing there is no extraction, so the wires are estimated from
# placement, clock nets on the layer the tree is routed on.
set output $::env(SNAPSHOT_STEM)
file mkdir [file dirname $output]
write_verilog -remove_cells [find_physical_only_masters] $output.v
estimate_parasitics -placement -spef_file $output.spef
# With several corners the estimate writes one SPEF for each.
foreach corner $::env(CORNERS) {
    if {![file exists ${output}_$corner.spef]} {
        error "netlist_snapshot: ${output}_$corner.spef was not written"
    }
}
puts "snapshot: $output.v with [llength $::env(CORNERS)] SPEF files"
