RAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RAU_FLOW := $(RAU_ROOT)/flow
export RAU_PORT_VIEWS := $(RAU_ROOT)/build/flow/rau_port/views

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rau_top
export DESIGN_NICKNAME = rau_top
export VERILOG_FILES = $(shell python3 $(RAU_ROOT)/scripts/design_files.py $(RAU_ROOT)/design.json)
export SDC_FILE = $(RAU_ROOT)/constraints/rau_top.sdc
export RAU_SDC = $(SDC_FILE)
export SIGNOFF_MODE ?= high

# LIBRARIES
# The memories have a typical view only and stand in every corner with the
# SDC's 10% derate. The hardened partition brings a view for each corner.
# The FIFO register file is read only because the partition's RTL, which
# synthesis parses before it sets the partition aside, names it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
RAU_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(RAU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(RAU_PORT_VIEWS)/rau_port.lef
export ADDITIONAL_LIBS = $(foreach macro,$(RAU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(RAU_PORT_VIEWS)/rau_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(RAU_PORT_VIEWS)/rau_port_fast.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export LAYER_PARASITICS_FILE = $(RAU_FLOW)/rau_top/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RAU_FLOW)/synth.tcl
export SYNTH_BLACKBOXES = rau_port
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export RAU_CLOCK_GATE_MIN_FLOPS = 8
export RAU_ABC_DONT_USE = *_ASAP7_75t_SL
export RAU_SYNTH_MEMORY_WORDS = 1

# FLOORPLAN
# The die follows the partition's abstract: eight partitions at its width
# plus a 10 um channel, a west strip for the clock mux, register port and
# scan, the bank row of 84 um memories and the south strip. A 48 um south
# strip brings the die to the plan's 180 um, and gave the release engine and
# egress room enough to place within 5% of the core period (run top-place-3s).
# With the bank row kept free of logic, the south strip carries the
# centre's east-west wiring: about 4,300 nets cross the die's middle, and
# 48 um gave about 3,600 tracks there with the channel and M6 over the
# macros (top-place-11). At 64.2 um, 60 rows more than 48, the die is
# 196.3 um high and the rows keep the partition row where it was against
# the north edge: at 64.0 the row above the partitions fell inside their
# halo, and the lane inputs' buffers went under the partitions, whose
# lane nets then crossed them on M7 alone (top-place-13).
export RAU_WEST_STRIP = 20.0
export RAU_CHANNEL = 10.0
export RAU_MARGIN = 2.0
export RAU_SOUTH_STRIP = 64.2
RAU_PORT_SIZE = $(shell awk '$$1 == "SIZE" { print $$2, $$4 }' $(RAU_PORT_VIEWS)/rau_port.lef 2>/dev/null)
RAU_DIE = $(shell echo $(RAU_PORT_SIZE) | awk '{ printf "%.3f %.3f", $(RAU_WEST_STRIP) + 8 * $$1 + 7 * $(RAU_CHANNEL) + 5.0, 2 * $(RAU_MARGIN) + $$2 + $(RAU_CHANNEL) + 84.0 + $(RAU_SOUTH_STRIP) }')
# The core stands two rows in from the die edge, so that the edge rows'
# rails lie whole inside the die.
export DIE_AREA = 0 0 $(RAU_DIE)
export CORE_AREA = 0.54 0.54 $(shell echo $(RAU_DIE) | awk '{ printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54 }')
export FOOTPRINT_TCL = $(RAU_FLOW)/rau_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(RAU_FLOW)/rau_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RAU_FLOW)/scan_swap.tcl
export PDN_TCL = $(RAU_FLOW)/rau_top/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
# Three chains on the core tree and one on the register tree; the sixteen
# partition chains pass straight through the top.
export RAU_SCAN_CHAINS = u_clocks.u_core_test_mux.u_nand_out {16 17 18} u_clocks.u_reg_test_mux.u_nand_out 19
# The power-up detector's 73 flops join the register tree's chain, after
# its own flops and behind a lockup latch on the register tree (the scan
# shift check fails a crossing between trees without one).
export RAU_SCAN_JOIN = u_clocks.u_power_test_mux.u_nand_out u_clocks.u_reg_test_mux.u_nand_out
export RAU_SCAN_LOCKUP = DLLx1_ASAP7_75t_L
export RAU_SCAN_BLOCKS = u_port0 0 u_port1 2 u_port2 4 u_port3 6 u_port4 8 u_port5 10 u_port6 12 u_port7 14
export RAU_PORT_BUFFER = BUFx4_ASAP7_75t_L
export RAU_CLOCK_CELLS_TCL = $(RAU_FLOW)/rau_top/clock_cells.tcl
# Root registers sit on their source clock ahead of the switch; placement
# moves them beside the clock pins with the switch's gates, and the tree
# step keeps them off the trees. A synchronizer's second stage takes its
# output net's name when the hierarchy is flattened (u_clocks.enable_a),
# so those names are listed too.
export RAU_ROOT_REGISTERS = u_clocks.u_switch.u_sync_* u_clocks.u_switch.u_power_rst_* u_clocks.enable_*
# scan_en is built as a tree by location: repair_design alone chained
# about 80 buffers and missed setup in shift.
export RAU_TEST_PORTS = scan_en test_mode
export RAU_SCAN_ENABLE_TCL = $(RAU_FLOW)/lib/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(RAU_FLOW)/lib/post_global_place.tcl
export PLACE_DENSITY = 0.55
# Partial blockages over the south strip's centre
# (flow/rau_top/place_density.tcl). The placer fills a partial blockage's
# free share to its own density of 0.55, so a cap of 80% gives about 44%
# and one of 55% about 30%.
export PRE_GLOBAL_PLACE_TCL = $(RAU_FLOW)/rau_top/place_density.tcl
export RAU_DENSITY_AREAS = {260 0.5 620 53 80} {260 53 620 66.2 55}
export RAU_PAIR_CHANNEL_DENSITY = 30
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# DETAILED PLACEMENT
# Repair puts a few wire buffers deep inside the bank row's keep-outs, up
# to 30 um from a legal row (top-place-11); the stock limit is 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export POST_DETAIL_PLACE_TCL = $(RAU_FLOW)/lib/post_detail_place.tcl

# CLOCK TREE
# The core tree is built by hand from the mux: an H-tree of columns along
# the foot of the bank row, then branch, clock gate and tap as in the
# partition, memories on taps of their own, and each partition clock pin
# on the trunk node nearest to it. The tree builder reached 1.2 to 1.4 ns
# at SS and left clock gate enables 525 ps short. Each partition clock pin
# is then delayed to the top's registers less the partition's own latency.
# The lane, register and test clocks keep the tree builder. The stock
# metrics report did not end within ten minutes behind the clock mux.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
# The power-up detector's flops sit behind a test mux of their own and get
# a tree built by hand (flow/rau_top/clock_tree.tcl), so the few root
# registers (RAU_ROOT_REGISTERS, set with the placement, which moves them
# beside the clock pins) hang on those pins' nets without a root buffer.
export RAU_ROOT_BUFFER =
export RAU_ROOT_BUFFER_FANOUT = 16
export RAU_DETECTOR_MUX = u_clocks.u_power_test_mux
export RAU_CLOCK_BALANCE_TCL = $(RAU_FLOW)/rau_top/column_balance.tcl
export RAU_TREE_BALANCE_PERCENTILE = 95
export RAU_TREE_BALANCE_MAX_CELLS = 24
export RAU_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# In shift, the register and lane test muxes' tclk inputs are delayed to
# the core tree, in the shift hold pass (shift_balance.tcl).
export RAU_SHIFT_BALANCE_TCL = $(RAU_FLOW)/rau_top/shift_balance.tcl
export RAU_SHIFT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export RAU_SHIFT_HOLD_REPAIR = 0
export PRE_CTS_TCL = $(RAU_FLOW)/rau_top/clock_tree.tcl
export RAU_TREE_DRIVER = u_clocks.u_core_test_mux.u_nand_out
export RAU_TREE_BUFFER = BUFx16f_ASAP7_75t_SL
# BUFx12f takes 26.7 ps on a 120 um hop of the trunk or the partition
# chain, against 35.2 ps for BUFx24, and loads the wire before it less
# (top-cts-9 read with swapped cells).
export RAU_TREE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export RAU_TREE_REPEATER = BUFx12f_ASAP7_75t_SL
export RAU_TREE_GATE = ICGx5_ASAP7_75t_SL
export RAU_TREE_WIDE_GATE = ICGx8DC_ASAP7_75t_SL
export RAU_TREE_GATE_REGISTERS = 32
export RAU_TREE_TAP_REGISTERS = 16
export RAU_TREE_WIDE_TAP_REGISTERS = 32
export RAU_TREE_BRANCH_LOAD = 30
# Largest half-perimeter of a tap's and of a branch's loads in um, empty
# for none. A tap of 32 registers spread over 158 um had 197 ps of wire on
# the global routes (top-grt-4); with 40 and 80 um every tap's wire was
# under 27 ps there, but the gates' and columns' nets above the taps grew
# and the registers spread wider (trial top-cts-7, runs/rau_top_route.rst),
# so the limits were off. With the tree balanced again on the global
# routes (GLOBAL ROUTE BALANCE below), the levels above the taps are lined
# up there, and what stays is each tap's own spread: balanced on the
# routes of top-final-1, 7 taps still spread over 100 ps, all of 32
# bank read registers over about 150 um. Taps are now split at 50 um.
export RAU_TREE_TAP_SPAN = 50
export RAU_TREE_BRANCH_SPAN =
# A wide gate's taps are gathered into branches of at most this
# half-perimeter in um (flow/rau_top/clock_tree.tcl).
export RAU_TREE_WIDE_BRANCH_SPAN = 80
export RAU_TREE_WIDE_DRIVER = BUFx24_ASAP7_75t_SL
export RAU_TREE_MEMORY_TAP_PINS = 2
export RAU_TREE_COLUMNS = 16
export RAU_TREE_COLUMN_LOADS = 12
export RAU_TREE_TRUNK_DEPTH = 4
# At 150 um the tree step's clock net repair found 15 clock nets too long
# and put 23 buffers into them, nine in the core tree, one of those on
# the latest register's path in the middle of the bank row (top-cts-11);
# at 125 um it put two into the core tree (top-cts-10).
export RAU_TREE_REPEATER_DISTANCE = 125
# A moved gate whose enable's driver is farther than this (um) takes its
# enable on a repeated signal wire, a repeater at most this far apart.
export RAU_TREE_ENABLE_SPAN = 60
export RAU_TREE_ENABLE_REPEATER = BUFx4f_ASAP7_75t_L
export POST_CTS_TCL = $(RAU_FLOW)/lib/post_cts.tcl

# ROUTING
# Global route's layer adjustments (flow/rau_top/route_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(RAU_FLOW)/rau_top/route_layers.tcl
# With -allow_congestion the router's own step ends with its congestion
# report even if overflow is left after the extra iterations. The stage
# still fails in the flow's incremental route after power recovery,
# which takes no such option (top-grt-13).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The repair after global route is left to an ECO on the routed database:
# its repair_design had done 64,000 of 98,562 nets after 45 minutes, and a
# batch of 1,000 took up to ten (top-grt-3).
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets on M6 and M7 (flow/rau_top/route_layers.tcl).
export MIN_CLK_ROUTING_LAYER = M6
# Without resistance-aware layer assignment, global route left long nets
# on M2 and M3 (100 um of M2 on the head broadcast to the partitions),
# with M7 at 5% usage, and setup at SS fell from +1 ps placed to -505 ps
# (top-grt-7). With it, wire fell 5.6% and the core tree's sinks came
# 100 to 300 ps earlier (top-grt-9).
export ENABLE_RESISTANCE_AWARE = 1
# After extraction the scan output wire read 6% over the slew limit that
# the repair at global route had met, so that repair keeps a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# GLOBAL ROUTE BALANCE
# The core tree is balanced again on the global routes
# (flow/rau_top/grt_balance.tcl): subtrees whose latest sink is earlier
# than this percentile of all sinks' arrivals are delayed towards it, with
# at most this many delay cells at one input.
export RAU_GRT_BALANCE_PERCENTILE = 95
export RAU_GRT_BALANCE_MAX_CELLS = 24
export RAU_GRT_HOLD_REPAIR = 1
# Delay cells ahead of the bank memories' inputs, and the FF delay that one
# is counted at (HB4xp67 gave 45 to 54 ps at FF on the global routes).
export RAU_GRT_HOLD_CELL = HB4xp67_ASAP7_75t_R
export RAU_GRT_HOLD_STEP = 40
# The memory inputs are padded to this hold slack at FF. Padded to the
# flow's 15 ps, they read +12.7 ps on the global routes (top-bal-11) and
# -51.5 ps on the extracted routes (top-final-2).
export RAU_GRT_HOLD_MEMORY_MARGIN = 60

# GLOBAL ROUTE SHIFT
# A step of its own after the balance (flow/rau_top/grt_shift.tcl) sets
# the register and lane trees' shift delay chains again against the core
# tree on the global routes, and repairs hold in shift with the functional
# D paths within tclk cut as sign-off's shift mode cuts them.
export RAU_SHIFT_SDC = $(RAU_ROOT)/constraints/rau_top_shift.sdc

# DETAILED ROUTE
# The first detailed route still had 373 violations after 15 iterations
# and 3 h 38 min, most in the south strip below bank 4 (top-route-2), and
# never wrote a database. Its iterations 0 to 9 took 2 h 31 min and left
# 1,800 violations; the later ones ran mostly on one thread in the hot
# spot, 10 to 16 minutes each for 100 to 700 fewer. The cap ends the stage
# there and writes a database, with the violations left to sign-off's DRC,
# until the hot spot's cause is removed from the floorplan. The sixth
# pass's iterations 0 to 4 took 2 h 24 min and left 9,446 violations, its
# iterations 5 to 10 another 85 minutes for 4,786 (top-route-8). The route
# is split after iteration 4, so that each part ends within a working
# session.
export DETAILED_ROUTE_END_ITERATION = 4

# ROUTE CONTINUATION
# Iterations of the second detailed route on the first one's wires
# (flow/lib/route_more.tcl), counted from 0; -1 skips it. A round that
# stops in pin access keeps none of its iterations, since the router
# writes its wires only at the end, and each round starts again at
# iteration 0. On the repaired top a round stopped at the start of
# iteration 4 after 1 h 20 min with 5,570 violations left, so the
# continuation ends after iteration 3. On the seventh pass iterations 4
# to 6 took the count from 5,418 to 4,013.
export RAU_ROUTE_MORE_END_ITERATION = 3

# ROUTE HOLD ECO
# Hold margin in ps of the hold ECO's edit between the two routes. On the
# first route of the seventh pass (top-route-9) 44 endpoints were under
# 0 ps at FF, 315 under 9, 1,243 under 15 and 7,214 under 18, since the
# global route's repair left its endpoints just above its 15 ps. On the
# partition the padded endpoints came out up to 2.6 ps under the margin
# once routed (runs/route_hold_eco.rst).
export RAU_HOLD_ECO_MARGIN = 10
# The same edit can first repair the nets over the slew or load limit on
# that extraction (1), or leave them (0). It leaves them: on the repaired
# top (top-hold-2) that repair put 430 buffers on 460 nets, the
# continuation routed the split nets with up to 16 kOhm where their
# drivers' nets had 9, and setup at SS fell from -102.3 ps on the first
# route to -487.1 ps before the route ECO (top-route-12), while the
# final slew reports still marked 704 lines at SS against the seventh
# pass's 697 without the repair (runs/rau_pass11.rst).
export RAU_HOLD_ECO_SLEW = 0

# ROUTE ECO
# The scripted ECO on the routed database (flow/lib/route_eco.tcl) repairs
# setup on the extracted routes by threshold-voltage swaps alone, which
# change no wire. Hold and slew are left to the stages before.
export RAU_ROUTE_ECO = 1

# FINISH
# The partitions' own layout goes into the top's GDS; only the memories,
# which have no layout, stay empty.
export ADDITIONAL_GDS = $(RAU_ROOT)/build/flow/rau_port/results/asap7/rau_port/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(RAU_FLOW)/rau_top/final_supplies.tcl
export POST_FINAL_REPORT_TCL = $(RAU_FLOW)/lib/final_timing.tcl
