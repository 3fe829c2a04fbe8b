# Times in ps, capacitance in fF. SIGNOFF_MODE selects high, low or shift.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {high low shift}} {
    error "rau_top.sdc: unknown mode $mode"
}

# CORE CLOCKS
# Both sources run in every mode. In shift they clock only the glitch-free
# mux's own synchronizers, and the test mux gives the core tree tclk.
create_clock -name cclk_a -period 941.18 [get_ports cclk_a]
set_clock_uncertainty -setup 28.3 [get_clocks cclk_a]
set_clock_uncertainty -hold 8.0 [get_clocks cclk_a]

create_clock -name cclk_b -period 1333.33 [get_ports cclk_b]
set_clock_uncertainty -setup 40.0 [get_clocks cclk_b]
set_clock_uncertainty -hold 8.0 [get_clocks cclk_b]

if {$mode ne "shift"} {
    # The glitch-free mux passes one core clock at a time. Holding the
    # deselected branch's clock gate enable at 0 removes that clock from
    # the tree, so each mode times one core clock.
    if {$mode eq "high"} {
        set core_clock_name cclk_a
        set_case_analysis 0 [get_pins {u_clocks.u_switch.u_gate_b.u_icg/ENA}]
    } else {
        set core_clock_name cclk_b
        set_case_analysis 0 [get_pins {u_clocks.u_switch.u_gate_a.u_icg/ENA}]
    }
    set core_period [dict get {cclk_a 941.18 cclk_b 1333.33} $core_clock_name]
}

# LANE CLOCKS
if {$mode ne "shift"} {
    set lane_period [dict get {high 1204.82 low 2409.64} $mode]
    for {set port 0} {$port < 8} {incr port} {
        create_clock -name lclk$port -period $lane_period [get_ports lclk$port]
        set_clock_uncertainty -setup [expr {ceil(0.3 * $lane_period) / 10.0}] [get_clocks lclk$port]
        set_clock_uncertainty -hold 8.0 [get_clocks lclk$port]
    }
}

# REGISTER CLOCK
if {$mode ne "shift"} {
    create_clock -name rclk -period 10000.0 [get_ports rclk]
    set_clock_uncertainty -setup 300.0 [get_clocks rclk]
    set_clock_uncertainty -hold 8.0 [get_clocks rclk]
}

# SCAN CLOCK
if {$mode eq "shift"} {
    create_clock -name tclk -period 10000.0 [get_ports tclk]
    set_clock_uncertainty -setup 300.0 [get_clocks tclk]
    set_clock_uncertainty -hold 8.0 [get_clocks tclk]
}

# DERATES
# The bank, slot and window memories have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# TEST CONTROLS
if {$mode eq "shift"} {
    # test_mode selects tclk at every tree root while shifting; scan_en
    # stays free so that shift paths are timed and repaired for hold.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional modes hold test_mode, scan_en and the scan inputs at 0,
    # which selects the functional clocks and every flop's D input.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# PORT ELECTRICAL
if {![info exists ::env(SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

if {$mode eq "shift"} {
    set shift_clock [at_mean_arrival tclk]

    # SCAN AND REGISTER PORT
    set test_in [get_ports {scan_in[*] scan_en reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set test_out [get_ports {scan_out[*] reg_ack reg_rdata[*]}]
    set_input_delay -max 4000.0 {*}$shift_clock $test_in
    set_input_delay -min 0.0 {*}$shift_clock $test_in
    set_output_delay -max 4000.0 {*}$shift_clock $test_out
    set_output_delay -min 0.0 {*}$shift_clock $test_out

    # FUNCTIONAL PORTS
    # Every tree runs on tclk, so the functional ports keep a plain 4 ns budget.
    set functional_in [get_ports {fab*_data[*] fab*_sb[*] fab*_valid hp_data[*] hp_sop hp_valid eg_ready}]
    set functional_out [get_ports {hp_ready eg_data[*] eg_sop eg_valid}]
    set_input_delay -max 4000.0 {*}$shift_clock $functional_in
    set_input_delay -min 0.0 {*}$shift_clock $functional_in
    set_output_delay -max 4000.0 {*}$shift_clock $functional_out
    set_output_delay -min 0.0 {*}$shift_clock $functional_out

    # RESETS
    # The reset inputs are asynchronous; test_mode holds the synchronized
    # resets inactive while shifting.
    set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {crst_n lrst*_n rrst_n}]
    set_false_path -hold -from [get_ports {crst_n lrst*_n rrst_n}]

    # SOURCE CLOCK GATES
    # scan_en also opens the two source gates of the glitch-free mux, whose
    # output the test mux ignores while shifting. It settles before the
    # first shift edge, so one scan period bounds it.
    set_max_delay 10000.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins {u_clocks.u_switch.u_gate_*.u_icg/SE}]
    set_false_path -hold -from [get_ports scan_en] -to [get_pins {u_clocks.u_switch.u_gate_*.u_icg/SE}]
} else {
    set core_clock [at_mean_arrival $core_clock_name]

    # FABRIC LANES
    for {set port 0} {$port < 8} {incr port} {
        set lane_in [get_ports "fab${port}_data[*] fab${port}_sb[*] fab${port}_valid"]
        set lane_clock [at_mean_arrival lclk$port]
        set_input_delay -max [expr {0.45 * $lane_period}] {*}$lane_clock $lane_in
        set_input_delay -min 0.0 {*}$lane_clock $lane_in
    }

    # HAIRPIN
    set_input_delay -max 470.0 {*}$core_clock [get_ports {hp_data[*] hp_sop hp_valid}]
    set_input_delay -min 0.0 {*}$core_clock [get_ports {hp_data[*] hp_sop hp_valid}]
    set_output_delay -max 470.0 {*}$core_clock [get_ports hp_ready]
    set_output_delay -min 0.0 {*}$core_clock [get_ports hp_ready]

    # EGRESS
    set_output_delay -max 375.0 {*}$core_clock [get_ports {eg_data[*] eg_sop eg_valid}]
    set_output_delay -min 0.0 {*}$core_clock [get_ports {eg_data[*] eg_sop eg_valid}]
    set_input_delay -max 375.0 {*}$core_clock [get_ports eg_ready]
    set_input_delay -min 0.0 {*}$core_clock [get_ports eg_ready]

    # REGISTER PORT
    set register_clock [at_mean_arrival rclk]
    set_input_delay -max 4000.0 {*}$register_clock [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay -min 0.0 {*}$register_clock [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_output_delay -max 4000.0 {*}$register_clock [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay -min 0.0 {*}$register_clock [get_ports {reg_ack reg_rdata[*]}]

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
    # Chain 19 passes from the register tree to the power-up detector's
    # flops through a lockup latch that the flow adds with the chains. Here
    # the latch runs on rclk and those flops on cclk_a, and one scan period
    # bounds the link as well.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay 10000.0 -from $lockups
        set_false_path -hold -from $lockups
    }

    # RESETS
    # Each reset is asserted asynchronously and released through a
    # two-flop synchronizer in its own domain, bounded by that domain's period.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports crst_n]
    set_false_path -hold -from [get_ports crst_n]
    set_max_delay $lane_period -ignore_clock_latency -from [get_ports {lrst*_n}]
    set_false_path -hold -from [get_ports {lrst*_n}]
    set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rrst_n]
    set_false_path -hold -from [get_ports rrst_n]

    # The power-up decision is a register on cclk_a. It asserts the
    # switch's, the rate select's and the core's reset synchronizers
    # asynchronously, as the reset ports do, and they release through their
    # own two flops. The switch proof lets the first of those flops take
    # either value on a release near its clock edge, so only the assertion
    # is bounded, with no removal check against the tree.
    set power_up [get_cells u_clocks.power_rst_n*]
    set_max_delay $core_period -ignore_clock_latency -from $power_up
    set_false_path -hold -from $power_up

    # REGISTER PORT TO CORE
    # Request and acknowledge cross in two-flop synchronizers, and address
    # and data are held stable while the request is high.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks $core_clock_name]
    set_false_path -hold -from [get_clocks rclk] -to [get_clocks $core_clock_name]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock_name] -to [get_clocks rclk]
    set_false_path -hold -from [get_clocks $core_clock_name] -to [get_clocks rclk]
}

# CORE CLOCK MUX ENABLES
# Each source domain synchronizes the other's enable and the rate select in
# two flops before its clock gate opens, and the core domain synchronizes
# both enables for CLKSTAT. One core period bounds each crossing.
set switch_clocks [list cclk_a cclk_b [expr {$mode eq "shift" ? "tclk" : $core_clock_name}]]
foreach from [lsort -unique $switch_clocks] {
    foreach to [lsort -unique $switch_clocks] {
        if {$from ne $to} {
            set_max_delay 941.18 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# The same crossings within the selected source's own clock: the rate
# select leaves the core tree for a synchronizer at the source's root, and
# the enables leave the root for the CLKSTAT synchronizers behind the tree.
# The tree's latency exceeds a period, and the signals are synchronized as
# for the other source, so the first stages are bounded like the crossings
# above. The formal proof of the switch holds with these stages free.
set switch_sync_inputs [get_pins {u_clocks.u_switch.u_sync_*.sync_meta*/D u_clocks.u_status_*.sync_meta*/D}]
set_max_delay 941.18 -ignore_clock_latency -to $switch_sync_inputs
set_false_path -hold -to $switch_sync_inputs
