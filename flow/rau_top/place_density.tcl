# PLACEMENT DENSITY
# The detailed router left 798 of its 1,058 violations in the south strip
# below bank 4 (x 540 to 570 um, y 30 to 70 um), and 173 more at x 280 to
# 320 um, with no overflow on the global routes (top-route-3). Cells cover
# 55% of the area there against 30% at x 600 um, where the banks' read data
# turn towards the read mux, and 3,104 global routes cross it. A partial
# blockage caps the placer's density in both areas, so that their cells
# spread east and west into the emptier strip and leave M2 and M3 to the
# wires that pass. Each entry is {x1 y1 x2 y2 max_density} in um and
# percent. The blockages are removed after global placement
# (flow/lib/post_global_place.tcl).
foreach area $::env(RAU_DENSITY_AREAS) {
    lassign $area x1 y1 x2 y2 density
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
    puts "placement density: at most $density% in $x1 $y1 $x2 $y2"
}
