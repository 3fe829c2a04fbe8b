source $::env(RAU_FLOW)/lib/pins.tcl
lassign [die_size] width height
set middle [expr {$width / 2.0}]

# LANE, NORTH
# The lane arrives straight from the fabric receive block above.
spread_pins top 4.0 [expr {$width - 4.0}] [concat \
    [port_names {ln_data[*]}] [port_names lclk] [port_names lrst_n] \
    [port_names {ln_sb[*]}] [port_names ln_valid]]

# BANK WRITE, SOUTH
# Bits 0 to 127 drop to the left macro of the bank pair and 128 to 255 to
# the right one; their pins face each other across the pair's channel.
set bank_data [port_names {bw_data[*]}]
spread_pins bottom [expr {$middle - 40.0}] [expr {$middle + 40.0}] [concat \
    [lrange $bank_data 0 127] \
    [port_names {bw_addr[*]}] [port_names bw_valid] [port_names cclk] \
    [port_names crst_n] [port_names bw_ready] \
    [lrange $bank_data 128 255]]

# DESCRIPTORS, EVENTS AND HEAD BROADCAST, SOUTH
# They run along the channel under the partition row to the centre.
spread_pins bottom 2.0 [expr {$middle - 41.0}] [concat \
    [port_names arr_*] [port_names {ev_valid[*]}] [port_names bw_urgent]]
spread_pins bottom [expr {$middle + 41.0}] [expr {$width - 2.0}] [concat \
    [port_names fr_*] [port_names hd_*]]

# TEST, WEST
spread_pins left 2.0 [expr {$height - 2.0}] [concat \
    [port_names test_mode] [port_names scan_en] \
    [port_names {scan_in[*]}] [port_names {scan_out[*]}]]

