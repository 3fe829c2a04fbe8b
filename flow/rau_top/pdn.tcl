# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SHORT ROW PIECES
# The tap cell step cuts the rows under the bank row's halos, which left a
# piece 3.9 um wide between bank 3 and the first window macro. No ground
# strap on M5 crosses it, so the cells placed on it had no ground
# (PSM-0069 in the first routed pass). Pieces shorter than the straps'
# pitch of 5.4 um go, with their end caps and taps.
set block [ord::get_db_block]
set shortest [expr {round(5.4 * [$block getDefUnits])}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box dx] >= $shortest} {
        continue
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
            [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
            odb::dbInst_destroy $inst
        }
    }
    puts "pdn: short row [$row getName] removed, [expr {[$row_box dx] / double([$block getDefUnits])}] um"
    odb::dbRow_destroy $row
}

# CORE GRID
# Rails and M5/M6 straps where the top places cells; M7 straps run over the
# whole die and cross the partitions' M6 pins; the M8/M9 mesh is fed at the
# bumps on M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The drop analysis sinks a partition's current at the middle of its M6
# pins, 1.3 ohm/um away from any V6 that misses it. An M7 pitch of an
# eleventh of the partition pitch puts a VSS and VDD pair on every
# partition's centre line, and one more strap of each supply stands 1.05 um
# out (closer, and the grid step drops it).
set units [$block getDefUnits]
set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rau_port"} {
        set pins [[$inst findITerm VDD] getBBox]
        lappend centres [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $units}]
        set pin_row [expr {[$pins yMin] / double($units)}]
    }
}
set centres [lsort -real $centres]
set first [lindex $centres 0]
set count [llength $centres]
set m7_pitch [expr {round(([lindex $centres end] - $first) / (11.0 * ($count - 1)) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch \
    -offset [expr {fmod($first - 0.336 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -nets VDD -width 0.544 -pitch [expr {11 * $m7_pitch}] \
    -offset [expr {$first - 1.05 - $core_x}] -number_of_straps $count
add_pdn_stripe -grid core -layer M7 -nets VSS -width 0.544 -pitch [expr {11 * $m7_pitch}] \
    -offset [expr {$first + 1.05 - $core_x}] -number_of_straps $count

# M8 and M9 carry no signals. M8 takes the partitions' pin pitch with each
# strap 0.31 um clear of its own pin row, and M9 repeats the bump straps at
# a quarter of their pitch.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 \
    -offset [expr {fmod($pin_row + 0.144 + 1.158 - 2.7 - $core_y, 5.4)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, so pitch them out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rau_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# MEMORIES
# Their supply pins are M4 bars, reached by the M5 straps above them. The
# halo stays under 1 um: at 1 um it reached the ground rail of the first
# row above the bank row (at 151.2 um, the memories' top edge plus the
# 1 um row halo), whose vias to M5 were then left out, so that the row's
# cells drew their ground along the M1 and M2 rail.
# Sign-off's drop analysis put the worst VSS drop there, 16.3 mV at
# x 802 um (top-final-2), with VDD at 3.7 mV in the same place.
define_pdn_grid -name memory -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_256x64} -halo {0.9 0.9 0.9 0.9}
add_pdn_connect -grid memory -layers {M4 M5}

# The window register files draw the most current for their width, so a
# wide pair over the middle of their bars replaces the core straps.
define_pdn_grid -name register_file -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -halo {0.9 0.9 0.9 0.9}
add_pdn_stripe -grid register_file -layer M5 -width 0.408 -spacing 0.072 -pitch 8.0 -offset 3.94 \
    -number_of_straps 1
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
