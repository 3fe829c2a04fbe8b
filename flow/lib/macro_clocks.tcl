# MACRO CLOCK PINS
# The tree builder gives macros and clock gates a tree of their own beside
# the registers' and balances the two coarsely. The clock pins of the
# memories named in RAU_DETACH_MASTERS are therefore taken off their nets
# before the tree is built and put back afterwards on the leaf net of the
# nearest register that shared the net. The flow sources its hooks inside
# a procedure, hence the global name.

# Standard cells mark clock pins in their LEF, macros only in their Liberty.
proc is_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set mterm [$iterm getMTerm]
    if {![$master isBlock]} {
        return [expr {[$mterm getSigType] eq "CLOCK"}]
    }
    set lib_pin [get_lib_pins -quiet "[$master getName]/[$mterm getName]"]
    return [expr {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock]}]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc detached_master {name} {
    foreach pattern $::env(RAU_DETACH_MASTERS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc detach_macro_clocks {} {
    set ::macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![detached_master [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $iterm ni [clock_sinks $net]} {
                continue
            }
            set registers {}
            foreach sink [clock_sinks $net] {
                set other [[$sink getInst] getMaster]
                if {![$other isBlock] && ![string match ICG* [$other getName]]} {
                    lappend registers [[$sink getInst] getName]
                }
            }
            if {![llength $registers]} {
                error "macro clocks: no register shares [$net getName] with [$inst getName]"
            }
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $registers]
            $iterm disconnect
        }
    }
    puts "macro clocks: [llength $::macro_clock_pins] macro clock pins detached"
}

proc attach_macro_clocks {} {
    set ::macro_taps 0
    set block [ord::get_db_block]
    foreach entry $::macro_clock_pins {
        lassign $entry name pin registers
        set iterm [[$block findInst $name] findITerm $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach register $registers {
            set inst [$block findInst $register]
            if {$inst eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] register_x register_y
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "macro clocks: none of the registers beside $name is left"
        }
        set leaf ""
        foreach register_pin [$nearest getITerms] {
            set net [$register_pin getNet]
            if {$net ne "NULL" && $register_pin in [clock_sinks $net]} {
                set leaf $net
            }
        }
        set driver [$leaf getFirstOutput]
        if {[info exists ::env(RAU_MACRO_TAP)] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            # A tap of the pin's own beside the macro edge, fed from the
            # nearest register's branch. Hung on that register's tap, the
            # pin's wire pushed a register clock pin over the slew limit.
            set branch [[[$driver getInst] findITerm A] getNet]
            set master [[ord::get_db] findMaster $::env(RAU_MACRO_TAP)]
            set tap [odb::dbInst_create [ord::get_db_block] $master macro_tap_[incr ::macro_taps]]
            set tap_net [odb::dbNet_create [ord::get_db_block] macro_tap_${::macro_taps}_net]
            $tap_net setSigType CLOCK
            [$tap findITerm A] connect $branch
            [$tap findITerm Y] connect $tap_net
            $tap setLocation [expr {$x - [$master getWidth] - round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}] $y
            $tap setPlacementStatus PLACED
            $iterm connect $tap_net
            puts "macro clocks: $name/$pin on its own tap from [$branch getName]"
            continue
        }
        $iterm connect $leaf
        puts "macro clocks: $name/$pin on [$leaf getName] beside [$nearest getName]"
    }
}

# ROOT REGISTERS
# The clock switch's enable synchronizers sit on a source clock ahead of the
# switch. Left on the net, the latency balancer delayed them to the depth of
# the core tree, and the enable missed its gate by 726 ps. They are taken
# off before the tree and put back on the same net afterwards.
proc root_register {name} {
    if {![info exists ::env(RAU_ROOT_REGISTERS)]} {
        return 0
    }
    foreach pattern $::env(RAU_ROOT_REGISTERS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc detach_root_registers {} {
    set ::root_register_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![root_register [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || ![is_clock_pin $iterm]} {
                continue
            }
            if {[string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            lappend ::root_register_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    if {[info exists ::env(RAU_ROOT_REGISTERS)] && ![llength $::root_register_pins]} {
        error "root registers: no register matches $::env(RAU_ROOT_REGISTERS)"
    }
    puts "root registers: [llength $::root_register_pins] clock pins detached"
}

proc attach_root_registers {} {
    set block [ord::get_db_block]
    foreach entry $::root_register_pins {
        lassign $entry name pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "root registers: net $net_name of $name/$pin is gone after the tree"
        }
        [[$block findInst $name] findITerm $pin] connect $net
        puts "root registers: $name/$pin on $net_name"
    }
}
