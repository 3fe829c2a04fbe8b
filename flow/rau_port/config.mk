RAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RAU_FLOW := $(RAU_ROOT)/flow

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rau_port
export DESIGN_NICKNAME = rau_port
export VERILOG_FILES = $(shell python3 $(RAU_ROOT)/scripts/design_files.py $(RAU_ROOT)/designs/rau_port.json)
export SDC_FILE = $(RAU_ROOT)/constraints/rau_port.sdc
export RAU_SDC = $(SDC_FILE)
export SIGNOFF_MODE ?= high

# LIBRARIES
# Flops and clock buffers come from the first Vt; the FIFO macro has a
# typical view only, so it stands in every corner with the SDC's 10% derate.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(RAU_FLOW)/rau_port/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RAU_FLOW)/synth.tcl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export RAU_CLOCK_GATE_MIN_FLOPS = 8
# ABC maps to LVT and RVT only; placement repair may swap critical cells to
# SLVT, which keeps SLVT under the specification's 32% of cells.
export RAU_ABC_DONT_USE = *_ASAP7_75t_SL

# FLOORPLAN
# The outline holds the synthesized cells and the three FIFO macros at the
# specification's 54% starting utilization. The aspect ratio keeps the
# partition about 107 um wide, so that it sits over its bank pair. The core
# stands two rows in from the die edge, since on the edge half of the bottom
# ground rail fell outside the die.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.30
export CORE_MARGIN = 0.54
export FOOTPRINT_TCL = $(RAU_FLOW)/rau_port/pins.tcl
export MACRO_PLACEMENT_TCL = $(RAU_FLOW)/rau_port/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RAU_FLOW)/scan_swap.tcl
export PDN_TCL = $(RAU_FLOW)/rau_port/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export RAU_SCAN_CHAINS = cclk 0 lclk 1
export RAU_PORT_BUFFER = BUFx4_ASAP7_75t_L
export RAU_TEST_PORTS = scan_en
export POST_GLOBAL_PLACE_TCL = $(RAU_FLOW)/lib/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RAU_FLOW)/lib/connect_supplies.tcl
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Both trees are built by hand, three cells deep from the port: root,
# branch and a tap buffer over at most 12 registers, or root, branch and a
# clock gate that drives its own 16 registers. The tree builder gave each
# clock gate a tree of its own and padded the free registers to match,
# 208 to 266 ps at SS. Tree buffers and gates are SLVT, about 20 ps
# faster than LVT. The tree step's own repair is skipped, and POST_CTS_TCL
# repairs once the SDC has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export RAU_DETACH_MASTERS = fakeregfile_32x46
export RAU_MACRO_TAP = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(RAU_FLOW)/rau_port/clock_tree.tcl
export POST_CTS_TCL = $(RAU_FLOW)/lib/post_cts.tcl
export RAU_TREE_CLOCKS = cclk lclk
export RAU_TREE_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export RAU_TREE_BRANCH_BUFFER = BUFx24_ASAP7_75t_SL
export RAU_TREE_BUFFER = BUFx16f_ASAP7_75t_SL
export RAU_TREE_DIRECT_GATE = ICGx8DC_ASAP7_75t_SL
export RAU_TREE_GATE = ICGx5_ASAP7_75t_SL
export RAU_TREE_WIDE_GATE = ICGx8DC_ASAP7_75t_SL
export RAU_TREE_GATE_DIRECT = 16
export RAU_TREE_GATE_REGISTERS = 32
export RAU_TREE_TAP_REGISTERS = 12
export RAU_TREE_WIDE_TAP_REGISTERS = 32
# Input capacitance in fF that one branch drives. A gate's clock pin
# (5.9 fF on ICGx8DC) weighs 2.5 times a buffer's, so the core tree gets
# 17 branches and the lane tree 4.
export RAU_TREE_BRANCH_LOAD = 40
export RAU_CLOCK_BALANCE_TCL = $(RAU_FLOW)/rau_port/leaf_sizes.tcl
export RAU_BALANCE_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# A gate that drives its 16 registers as an ICGx5 gave 61.6 ps of clock
# slew at TT in shift (sign-off's limit 60), so gates keep the two
# strongest sizes.
export RAU_BALANCE_GATES = ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
# After extraction the scan output wire read 6% over the slew limit that
# the repair at global route had met, so that repair keeps a margin. With
# the FIFO macros' denser straps, 14 nets of one 87-load select read up to
# 331 ps at FF after extraction (limit 320) with a margin of 20%, so the
# repair keeps 30%.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# FINISH
export POST_FINAL_REPORT_TCL = $(RAU_FLOW)/lib/final_timing.tcl
