set level $::env(CHECK_LEVEL)
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$level ni {rau_port rau_top} || $view ni {flat hier} || $corner ni {slow fast} || $mode ni {high low shift}} {
    error "flat_read: level $level, view $view, corner $corner or mode $mode is unknown"
}

proc require_file {path} {
    if {![file exists $path]} {
        error "flat_read: $path is missing"
    }
    return $path
}

# The estimate before routing writes a SPEF for each corner, the final
# extraction one for both.
proc spef_of {stem} {
    global corner
    foreach path [list ${stem}_$corner.spef $stem.spef] {
        if {[file exists $path]} {
            return $path
        }
    }
    error "flat_read: no parasitics ${stem}_$corner.spef or $stem.spef"
}

# LIBRARIES
# Read flat, the partitions take no timing view.
set libs_file [open [require_file $::env(CHECK_LIBS_FILE)]]
set libs [read $libs_file]
close $libs_file
foreach lib $libs {
    if {$view eq "flat" && [string match */rau_port_*.lib $lib]} {
        continue
    }
    read_liberty [require_file $lib]
}

# NETLISTS
set port_stem $::env(PORT_STEM)
if {$level eq "rau_top"} {
    set top_stem $::env(TOP_STEM)
    read_verilog [require_file $top_stem.v]
}
if {$level eq "rau_port" || $view eq "flat"} {
    read_verilog [require_file $port_stem.v]
}
link_design $level

# TIE CELLS
# write_verilog names a dangling tie net after the port bit it once drove,
# so read back the tie cell shorts onto the port's own net. Disconnect every
# tie cell that shares its net with another driver.
set ties 0
set tie_cells [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
foreach pin [get_pins -quiet -of_objects $tie_cells -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] > 1} {
        disconnect_pin $net $pin
        incr ties
    }
}
puts "flat_read: $ties tie cells taken off shared nets"

# PARASITICS
if {$level eq "rau_top"} {
    read_spef [spef_of $top_stem]
}
set partitions {}
if {$level eq "rau_port"} {
    read_spef [spef_of $port_stem]
} elseif {$view eq "flat"} {
    foreach partition [get_cells -filter "ref_name == rau_port"] {
        lappend partitions [get_full_name $partition]
    }
    if {[llength $partitions] != 8} {
        error "flat_read: [llength $partitions] partition instances, expected 8"
    }
    set port_spef [spef_of $port_stem]
    foreach partition $partitions {
        read_spef -path $partition $port_spef
    }
}

# CONSTRAINTS
# The port budgets in the SDC count from the mean clock arrival once the
# tree is built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc [require_file $::env(RAU_ROOT)/constraints/$level.sdc]
# Sign-off's shift mode at the top reads a second file, which cuts the
# functional D paths within tclk; read flat, its first false path already
# covers the partitions' flops, and its second names the partitions' pins.
if {$level eq "rau_top" && $mode eq "shift"} {
    read_sdc [require_file $::env(RAU_ROOT)/constraints/rau_top_shift.sdc]
}

# PARTITION CONSTRAINTS IN THE TOP
# Read flat, the partitions' own exceptions must come along: the lane FIFO
# crossings, bounded by one core period as in the partition's SDC, and the
# derate on the FIFO macro, which has a typical view only.
if {$view eq "flat" && $level eq "rau_top"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
    if {$mode ne "shift"} {
        set core_clock [get_clocks [expr {$mode eq "high" ? "cclk_a" : "cclk_b"}]]
        set core_period [get_property $core_clock period]
        for {set port 0} {$port < 8} {incr port} {
            set lane_clock [get_clocks lclk$port]
            set_max_delay $core_period -ignore_clock_latency -from $lane_clock -to $core_clock
            set_false_path -hold -from $lane_clock -to $core_clock
            set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $lane_clock
            set_false_path -hold -from $core_clock -to $lane_clock
        }
    }
}

# Before the tree is built clocks stay ideal.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_CHANGE)]} {
    source $::env(CHECK_CHANGE)
}
puts "flat_read: $level $view $mode $corner, [llength [get_cells -hierarchical *]] instances"
