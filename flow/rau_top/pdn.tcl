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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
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
# Their supply pins are M4 bars, reached by the M5 straps above them.
define_pdn_grid -name memory -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memory -layers {M4 M5}
