if {$::env(SIGNOFF_MODE) ne "shift"} {
    error "rau_top_shift.sdc: read in shift only, after rau_top.sdc"
}

# FLOP DATA INPUTS
# scan_en stays high through the whole shift, so every scan flop loads SI
# and never D, and tclk clocks no capture cycle. The D paths within tclk
# are false here and are timed in high and low. SDFHx1 has no arc
# conditioned on SE, so case analysis cannot remove them. The plain flops
# on tclk are synchronizer stages on no chain. The mux's own synchronizers
# run on cclk_a and cclk_b, so their crossings keep the bound from
# rau_top.sdc. make scan-shift-top drives every functional input at random
# on every shift edge, and the chains still unload what they loaded.
#
# The paths are named from their start points, tclk's registers and the
# ports that the shift mode times against tclk, not from the clock. An
# exception from a clock rides on every clock arrival, and the timer
# writes its whole list of end points into each arrival's description, so
# that each clock pin's arrivals took 30 ms to read where this form takes
# 0.1 ms: sign-off's shift sessions on top-final-6 needed about six hours
# each with the clock named. On top-final-6 both forms leave the same
# endpoints timed with the same slacks (runs/rau_pass11.rst).
set tclk_starts [concat [all_registers -clock tclk -clock_pins] \
    [get_ports {scan_in[*] scan_en reg_req reg_we reg_addr[*] reg_wdata[*]}] \
    [get_ports {fab*_data[*] fab*_sb[*] fab*_valid hp_data[*] hp_sop hp_valid eg_ready}]]
set flop_data [get_pins -of_objects [all_registers -clock tclk -edge_triggered -cells] -filter "lib_pin_name == D"]
set_false_path -from $tclk_starts -to $flop_data

# PARTITION INPUTS
# Each of these pins enters the D input of one scan flop inside the
# partition, so the same holds for them. Where the partitions are read
# flat, as the project's flat timing check reads them, these pins are
# hierarchical and the false path above already covers those flops.
# OpenSTA gives a boolean property as 0 or 1: a filter on "false"
# matched no pin, so that the flow's shift step left these paths in and
# ran out of hold buffers on them (RSZ-0060 on top-grt-11).
set partition_data [get_pins {u_port*/ln_* u_port*/bw_ready u_port*/fr_* u_port*/hd_*} -filter "is_hierarchical == 0"]
if {[llength $partition_data]} {
    set_false_path -from $tclk_starts -to $partition_data
}
