source $::env(RAU_FLOW)/lib/pins.tcl
lassign [die_size] width height

# LANE FIFO MACROS
# The three FIFO register files sit in one row across the middle, between
# the lane logic under the north pins and the core logic above the bank
# pins. Their pins are on the west edge, so each keeps a 6 um lane of
# cells and wires to its left.
set fifos {}
foreach fifo [get_cells -filter "ref_name == fakeregfile_32x46" *] {
    lappend fifos [get_full_name $fifo]
}
set fifos [lsort -dictionary $fifos]
if {[llength $fifos] != 3} {
    error "floorplan: expected three fakeregfile_32x46, found [llength $fifos]"
}
set macro_width 6.08
set macro_height 16.8
set gap 6.0
set row_width [expr {3 * $macro_width + 2 * $gap}]
set x [expr {0.054 * round(($width - $row_width) / 2.0 / 0.054)}]
set y [expr {0.270 * round(($height - $macro_height) / 2.0 / 0.270)}]
foreach fifo $fifos {
    place_macro -macro_name $fifo -location [list $x $y] -orientation R0
    set x [expr {0.054 * round(($x + $macro_width + $gap) / 0.054)}]
}
