source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock nets at 51 ohm/um; the tree is routed on M5
# and above, so estimate it there.
set_wire_rc -clock -layer M5
