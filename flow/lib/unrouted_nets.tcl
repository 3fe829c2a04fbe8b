# Signal nets with two or more pins and no wire.
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc require_routed {block label} {
    set names [unrouted_nets $block]
    if {[llength $names] > 0} {
        error "$label: [llength $names] nets have no wire, among them [lrange $names 0 4]"
    }
    puts "$label: every signal net has its wire"
}
