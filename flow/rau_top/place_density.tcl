# PLACEMENT DENSITY
# The detailed router left 7,184 violations after its eleventh iteration,
# 6,600 of them in the south strip between x 300 and 600 um, and most of
# those in the five rows under the bank row (y 55 to 67 um), with no
# overflow on the global routes (top-route-6). Placement had packed the
# release engine, egress and read mux into x 260 to 620 um at 50 to 70%
# of the area, with the strip's ends empty, and every wire from those
# rows to the bank row turns at the macros' foot into the channels
# between them. Partial blockages cap the placer's density over the
# centre and harder in the band under the macros, so that the cells
# spread along the strip. Each entry is {x1 y1 x2 y2 max_density} in um
# and percent. The blockages are removed after global placement
# (flow/lib/post_global_place.tcl).
foreach area $::env(RAU_DENSITY_AREAS) {
    lassign $area x1 y1 x2 y2 density
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
    puts "placement density: at most $density% in $x1 $y1 $x2 $y2"
}

# BANK PAIR CHANNELS
# The channels inside the bank pairs next to the centre held 300 to 360
# um2 of cells on the sixth pass's global routes (234 to 418 flops of the
# read path, register block and hairpin, and the hold buffers) against 23
# to 56 um2 at the row's ends, beside the 534 memory pins that face each
# channel; the detailed router's violations gathered there (x 430 to 455
# um held 2,700 of the fifth pass's 7,184). Each channel is capped so that
# other logic stays in the south strip.
set block [ord::get_db_block]
foreach low [$block getInsts] {
    if {![string match u_bank*.u_ram_lo.* [$low getName]] || ![[$low getMaster] isBlock]} {
        continue
    }
    regsub {u_ram_lo} [$low getName] u_ram_hi high_name
    set high [$block findInst $high_name]
    set x1 [expr {[[$low getBBox] xMax] / 1000.0}]
    set x2 [expr {[[$high getBBox] xMin] / 1000.0}]
    set y1 [expr {[[$low getBBox] yMin] / 1000.0}]
    set y2 [expr {[[$low getBBox] yMax] / 1000.0}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::env(RAU_PAIR_CHANNEL_DENSITY)
    puts "placement density: at most $::env(RAU_PAIR_CHANNEL_DENSITY)% in [$low getName] channel $x1 $y1 $x2 $y2"
}
