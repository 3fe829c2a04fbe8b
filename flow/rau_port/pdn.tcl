# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# FIFO MACROS
# Their supply pins are M4 bars. With only the core's M5 straps, one
# strap of each net crossed a macro, and static drop reached 2.5% there.
# At a 1.08 um pitch the drop was 1.06% on VDD at a FIFO macro, against
# the specification's 1% (signoff on the partition of this pass); the
# straps now stand at 0.54 um.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
