# LEAF SIZES
# Every tap buffer and clock gate that drives registers takes, from its
# own list of sizes, the one whose registers' mean late arrival lies
# nearest the mean of their clock. Three rounds, since the mean and the
# branch loads move (the third still resizes about ten leaves).
set sizes [dict create \
    BUF $::env(RAU_BALANCE_BUFFERS) \
    ICG $::env(RAU_BALANCE_GATES)]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The FIFO macros' clock pins count with the registers on their taps.
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [is_clock_pin $iterm]} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set leaves {}
foreach pin $sinks {
    set clock [get_name [get_property $pin clocks]]
    if {$clock ni $::env(RAU_TREE_CLOCKS)} {
        continue
    }
    set driver [[sta::sta_to_db_net [$pin net]] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set family [string range [[$inst getMaster] getName] 0 2]
    if {[dict exists $sizes $family]} {
        dict lappend leaves [list [$inst getName] $family $clock] $pin
    }
}

foreach round {1 2 3} {
    set targets {}
    foreach clock $::env(RAU_TREE_CLOCKS) {
        set pins {}
        dict for {key members} $leaves {
            if {[lindex $key 2] eq $clock} {
                lappend pins {*}$members
            }
        }
        dict set targets $clock [mean_arrival $pins]
    }

    set resized 0
    dict for {key pins} $leaves {
        lassign $key name family clock
        set target [dict get $targets $clock]
        set original [get_property [get_cells $name] ref_name]
        set best $original
        set best_error [expr {abs([mean_arrival $pins] - $target)}]
        foreach master [dict get $sizes $family] {
            if {$master eq $original} {
                continue
            }
            replace_cell $name $master
            set error [expr {abs([mean_arrival $pins] - $target)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        replace_cell $name $best
        if {$best ne $original} {
            incr resized
        }
    }
    puts "leaf sizes, round $round: $resized resized, targets [lmap time [dict values $targets] {format %.1f $time}] ps"
}
