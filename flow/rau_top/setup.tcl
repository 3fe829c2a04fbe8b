source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock nets at 51 ohm/um; global route puts the
# clock nets on M6 and M7 (MIN_CLK_ROUTING_LAYER), so estimate them on M6.
# On M5 the tree step balanced columns to 892 ps from the clock source,
# on M6 to 762 ps with BUFx12f trunk buffers (trial from top-place-16).
set_wire_rc -clock -layer M6
