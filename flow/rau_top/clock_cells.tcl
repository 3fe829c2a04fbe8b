# CORE CLOCK MUX
# The glitch-free mux and the core test mux are a few gates between the
# clock pins and the root of the core tree, and the detector's test mux
# shares cclk_a with them. Global placement spread them,
# so that three wire buffers came to sit between two NAND gates of the test
# mux (130 ps at SS). They are pulled together beside the clock pins here
# and left for detailed placement to legalize.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_y 0
set pins 0
foreach name {cclk_a cclk_b tclk} {
    set box [[$block findBTerm $name] getBBox]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pins
}
set y [expr {$pin_y / $pins}]
set x [expr {[[$block getCoreArea] xMin] + round(4.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_clocks\.(u_switch\.u_gate_[ab]\.u_icg|u_switch\.u_or\.u_or|u_(core|power)_test_mux\.u_[a-z0-9_]+)$} $name]} {
        continue
    }
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth] + round(0.5 * $dbu)}]
    incr moved
}
if {$moved != 11} {
    error "clock cells: expected 11 gates of the clock muxes, found $moved"
}
puts "clock cells: $moved gates of the clock muxes beside the clock pins"

# ROOT REGISTERS
# The switch's synchronizers hang on the source clocks' pins ahead of the
# gates (RAU_ROOT_REGISTERS). Placed by their logic, those on cclk_a stood
# 255 um from the pin, and the pin's wire gave their clock pins 620 ps of
# slew at SS after the tree step (top-cts-19). They join the gates here.
set registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set root 0
    foreach pattern $::env(RAU_ROOT_REGISTERS) {
        if {[string match $pattern $name]} {
            set root 1
        }
    }
    if {!$root} {
        continue
    }
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth] + round(0.5 * $dbu)}]
    incr registers
}
if {!$registers} {
    error "clock cells: no register matches $::env(RAU_ROOT_REGISTERS)"
}
puts "clock cells: $registers root registers beside the clock pins"
