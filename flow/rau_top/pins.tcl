source $::env(RAU_FLOW)/lib/pins.tcl
source $::env(RAU_FLOW)/lib/outline.tcl
lassign [die_size] width height
lassign [partition_size] port_width port_height
set middle [expr {$width / 2.0}]

# FABRIC LANES, NORTH
# Each lane sits over its partition in the partition's own pin order, so
# the wires drop straight in.
for {set port 0} {$port < 8} {incr port} {
    set x [lindex [partition_origin $port] 0]
    spread_pins top [expr {$x + 4.0}] [expr {$x + $port_width - 4.0}] [concat \
        [port_names "fab${port}_data\[*\]"] [port_names lclk$port] [port_names lrst${port}_n] \
        [port_names "fab${port}_sb\[*\]"] [port_names fab${port}_valid]]
}

# HAIRPIN AND EGRESS, SOUTH CENTRE
# The release engine, egress skid buffer and hairpin input registers sit in
# the south strip beside these pins.
spread_pins bottom [expr {$middle - 250.0}] [expr {$middle - 130.0}] [concat \
    [port_names hp_valid] [port_names hp_sop] [port_names hp_ready] [port_names {hp_data[*]}]]
spread_pins bottom [expr {$middle - 120.0}] [expr {$middle + 120.0}] [concat \
    [port_names eg_valid] [port_names eg_sop] [port_names eg_ready] [port_names {eg_data[*]}]]

# CLOCKS, RESETS, REGISTER PORT AND SCAN, WEST
# The core clock mux sits at the west end, so its sources enter mid-edge.
set clocks [concat [port_names cclk_a] [port_names cclk_b] [port_names crst_n] \
    [port_names tclk] [port_names test_mode] [port_names scan_en] [port_names rclk] [port_names rrst_n]]
spread_pins left [expr {$height / 2.0 - 6.0}] [expr {$height / 2.0 + 6.0}] $clocks
spread_pins left 4.0 [expr {$height / 2.0 - 8.0}] [concat \
    [port_names reg_req] [port_names reg_we] [port_names reg_ack] \
    [port_names {reg_addr[*]}] [port_names {reg_wdata[*]}] [port_names {reg_rdata[*]}]]
spread_pins left [expr {$height / 2.0 + 8.0}] [expr {$height - 4.0}] [concat \
    [port_names {scan_in[*]}] [port_names {scan_out[*]}]]

