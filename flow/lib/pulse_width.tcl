source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# PULSE WIDTH
# Minimum pulse width at SS and FF over every clock pin, and the clock slew
# at SS on the clock pins of the registers that run on cclk_a or the
# power-up detector's clock (the switch's synchronizers, the detector's
# flops), on the stage's own parasitics: placement estimate before global
# route, global routes after it, extraction on the final stage. A report,
# not a check: sign-off's slack item judges pulse width. OpenROAD's check
# here leaves out the kit's conditional pulse width arcs (those with a
# "when"), which are the only ones on the scan flops and most plain flops,
# so on a stage of the top it covers the lane reset synchronizers alone
# (32 pins on top-cts-20). For the other flops the kit's tables require
# about the clock slew itself above 40 ps (40.0 ps at 5 to 20 ps of slew,
# 80.6 ps at 80 ps, 321.0 ps at 320 ps, SDFHx1 at SS), hence the slews.
set stage [file rootname [file tail $::env(FLOW_DB)]]
set ::clock_tree_built 1
read_sdc $::env(RAU_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
} elseif {[string index $stage 0] == 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
foreach corner {slow fast} {
    report_check_types -min_pulse_width -scenes $corner -digits 1
    report_check_types -min_pulse_width -scenes $corner -violators -digits 1
}
set pins {}
foreach pattern $::env(RAU_PULSE_REGISTERS) {
    foreach pin [get_pins -quiet $pattern] {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    error "pulse width: no clock pin matches $::env(RAU_PULSE_REGISTERS)"
}
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "PULSE clock pins [llength $pins] worst_slew_ss $worst ([sta::unit_scale_abbreviation time]s) on $worst_pin"
