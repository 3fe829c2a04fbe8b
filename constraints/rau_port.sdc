# Times in ps, capacitance in fF. SIGNOFF_MODE selects high, low or shift.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {high low shift}} {
    error "rau_port.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    # One scan clock reaches both trees through the top's test muxes.
    create_clock -name tclk -period 10000.0 [get_ports {cclk lclk}]
    set_clock_uncertainty -setup 300.0 [get_clocks tclk]
    set_clock_uncertainty -hold 8.0 [get_clocks tclk]
} else {
    set core_period [dict get {high 941.18 low 1333.33} $mode]
    set lane_period [dict get {high 1204.82 low 2409.64} $mode]

    create_clock -name cclk -period $core_period [get_ports cclk]
    set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks cclk]
    set_clock_uncertainty -hold 8.0 [get_clocks cclk]

    create_clock -name lclk -period $lane_period [get_ports lclk]
    set_clock_uncertainty -setup [expr {ceil(0.3 * $lane_period) / 10.0}] [get_clocks lclk]
    set_clock_uncertainty -hold 8.0 [get_clocks lclk]
}

# DERATES
# The FIFO register file has a typical view only, so it carries 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# TEST CONTROLS
if {$mode eq "shift"} {
    # test_mode selects tclk at every tree root while shifting; scan_en
    # stays free so that shift paths are timed and repaired for hold.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional modes hold test_mode, scan_en and the scan inputs at 0,
    # which selects the functional clocks and every flop's D input.
    set_case_analysis 0 [get_ports test_mode]
    if {![info exists ::env(SDC_VIEW)]} {
        # The timing view for the top leaves scan_en and the scan inputs
        # free, so that its arcs cover the shift paths too.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
}

# PORT ELECTRICAL
set inputs [all_inputs]
set outputs [all_outputs]
# The timing view for the top is written without port drivers, which
# write_timing_model would count into every arc.
if {![info exists ::env(SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10.0 $outputs

source /opt/signoff/sdc.tcl

# Partition boundary budgets. Every port meets a flop inside the partition,
# so the top path is clock-to-output, the top's wire and repeaters, and
# setup. The top keeps 60% of the core period for its wire and the
# partition 40% (376 ps in high) for its flop and pin buffer. The lane
# inputs add 10% of the lane period of top wire to the 45% that the
# specification gives the fabric, since the partition sits at the north
# edge under its lane pins.
if {$mode eq "shift"} {
    set shift_clock [at_mean_arrival tclk]

    # SCAN
    # The top gives the scan pins 4 ns, and its wire to the farthest
    # partition is under 1 ns.
    set_input_delay -max 5000.0 {*}$shift_clock [get_ports {scan_in[*] scan_en}]
    set_input_delay -min 0.0 {*}$shift_clock [get_ports {scan_in[*] scan_en}]
    set_output_delay -max 5000.0 {*}$shift_clock [get_ports {scan_out[*]}]
    set_output_delay -min 0.0 {*}$shift_clock [get_ports {scan_out[*]}]

    # FUNCTIONAL PORTS
    set functional_in [get_ports {ln_* crst_n lrst_n bw_ready fr_* hd_*}]
    set functional_out [get_ports {bw_valid bw_addr[*] bw_data[*] bw_urgent arr_* ev_valid[*]}]
    set_input_delay -max 5000.0 {*}$shift_clock $functional_in
    set_input_delay -min 0.0 {*}$shift_clock $functional_in
    set_output_delay -max 5000.0 {*}$shift_clock $functional_out
    set_output_delay -min 0.0 {*}$shift_clock $functional_out
} else {
    set core_clock [at_mean_arrival cclk]
    set lane_clock [at_mean_arrival lclk]

    # LANE INPUT
    set lane_in [get_ports {ln_data[*] ln_sb[*] ln_valid lrst_n}]
    set_input_delay -max [expr {0.55 * $lane_period}] {*}$lane_clock $lane_in
    set_input_delay -min 0.0 {*}$lane_clock $lane_in

    # CORE INPUTS
    set core_in [get_ports {crst_n bw_ready fr_valid fr_slot[*] hd_valid hd_ctx[*] hd_seq[*]}]
    set_input_delay -max [expr {0.60 * $core_period}] {*}$core_clock $core_in
    set_input_delay -min 0.0 {*}$core_clock $core_in

    # BANK WRITE, DESCRIPTORS AND EVENTS
    set core_out [get_ports {bw_valid bw_addr[*] bw_data[*] bw_urgent arr_* ev_valid[*]}]
    set_output_delay -max [expr {0.60 * $core_period}] {*}$core_clock $core_out
    set_output_delay -min 0.0 {*}$core_clock $core_out

    # SCAN
    # The chains carry data only while scan_en is high, which the shift
    # mode times. Here the last flop of each chain still drives scan_out,
    # and one scan period bounds it. The synthesized netlist ties the
    # outputs low until the flow stitches the chains, so only outputs whose
    # fanin starts at a flop's clock or at a partition count.
    set chain_outputs {}
    foreach port [get_ports {scan_out[*]}] {
        foreach start [get_fanin -to $port -flat -startpoints_only] {
            set cell [get_cells -quiet -of_objects $start]
            if {[string match */CLK [get_full_name $start]] || ([llength $cell] && [get_property $cell ref_name] eq "rau_port")} {
                lappend chain_outputs $port
                break
            }
        }
    }
    if {[llength $chain_outputs]} {
        set_max_delay 10000.0 -to $chain_outputs
    }

    # LANE TO CORE CROSSINGS
    # Gray pointers and the flush handshake of the lane FIFO pass through
    # two-flop synchronizers. The bound of one core period keeps the
    # pointer bits' skew below one period of either clock.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cclk]
    set_false_path -hold -from [get_clocks lclk] -to [get_clocks cclk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks lclk]
    set_false_path -hold -from [get_clocks cclk] -to [get_clocks lclk]
}
