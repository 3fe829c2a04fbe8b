# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
