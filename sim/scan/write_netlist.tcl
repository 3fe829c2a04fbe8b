read_db $::env(SCAN_DB)
set block [ord::get_db_block]

if {[info exists ::env(SCAN_CHANGE)] && $::env(SCAN_CHANGE) ne ""} {
    source $::env(SCAN_CHANGE)
}

# SHADOWED PORT NETS
# The stitch moves each scan output onto its chain but leaves the RTL's tie
# cell on the old net, which keeps the port's name. write_verilog would print
# that net as the port itself, with two drivers, so it is renamed here.
set renamed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL"} {
        $net rename "${name}_detached"
        lappend renamed $name
    }
}
if {[llength $renamed]} {
    puts "write_netlist: renamed [llength $renamed] nets that carry a port's name off the port: $renamed"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
