# ROOT REGISTER BUFFER
# The power-up detector puts 77 registers on cclk_a ahead of the switch.
# On the net, the tree builder gave them a tree and delayed the switch's
# gate to it, and the core tree's sinks came 70 ps later. They are root
# registers instead, and a source clock with many of them drives them
# through one buffer beside the clock pin and the switch's gate, so that
# their wire and pins stay off the gate. A buffer at their centre, 220 um away, left the wire
# on the gate, and the core tree came 74 ps later again.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(RAU_ROOT_BUFFER)]
set pins_of {}
foreach entry $::root_register_pins {
    lassign $entry name pin net_name
    dict lappend pins_of $net_name [[$block findInst $name] findITerm $pin]
}

set buffers 0
dict for {net_name iterms} $pins_of {
    if {[llength $iterms] <= $::env(RAU_ROOT_BUFFER_FANOUT)} {
        continue
    }
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        error "root registers: $net_name is not a clock pin's net"
    }
    set box [$port getBBox]
    set x [expr {[[$block getCoreArea] xMin] + round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [llength $iterms]
    incr buffers
    set buffer [odb::dbInst_create $block $master root_buffer_$buffers]
    set buffer_net [odb::dbNet_create $block root_buffer_${buffers}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $iterms {
        $iterm connect $buffer_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "root registers: $count clock pins of $net_name behind [$buffer getName]"
}
if {!$buffers} {
    error "root registers: no source clock has more than $::env(RAU_ROOT_BUFFER_FANOUT) of them"
}

# The estimate ran before the buffer existed (EST-0104 otherwise).
estimate_parasitics -placement
