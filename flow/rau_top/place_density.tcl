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
