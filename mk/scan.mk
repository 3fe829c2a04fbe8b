# BUILD FOLDERS AND DATABASES
SCAN_DIR      := $(BUILD)/scan
XPROP_DIR     := $(BUILD)/xprop
# 6_final once the levels are routed
SCAN_STAGE    ?= 3_place
SCAN_THREADS  ?= 3
SCAN_TIMEOUT  ?= 1800
SCAN_FLOW_DIR := $(BUILD)/flow
SCAN_PORT_RESULTS := $(SCAN_FLOW_DIR)/rau_port/results/asap7/rau_port/base
SCAN_TOP_RESULTS  := $(SCAN_FLOW_DIR)/rau_top/results/asap7/rau_top/base
SCAN_TOOL     := python3 scripts/scan_shift.py

FORCE:

# CELL MODELS
# Typical-corner Liberty of every Vt that the flow uses; the flops and
# latches come out as plain always blocks. The clock gate has no function
# that read_liberty takes, so its model is our own.
SCAN_NLDM        := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS   := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(SCAN_NLDM)/asap7sc7p5t_*_$(vt)_TT_nldm_2*)))
SCAN_MACRO_LIBS  := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46,$(SCAN_NLDM)/$(macro).lib)
SCAN_MODELS      := $(SCAN_DIR)/cells.v sim/scan/clock_gate.v $(sort $(wildcard sim/macros/*.v))

$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIBS)
	@test $(words $(SCAN_CELL_LIBS)) -eq 15 || { echo "scan: expected 15 Liberty files in $(SCAN_NLDM), found $(words $(SCAN_CELL_LIBS))"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLISTS
# The flow may rebuild its databases at any time, so each is copied before
# it is read. A netlist is replaced only when its text changes, which saves
# the top's ten-minute simulator build.
define scan_netlist
	@test -f $(1) || { echo "scan: no database $(1), run the flow first"; exit 1; }
	@mkdir -p $(dir $(2))
	cp $(1) $(2).odb
	SCAN_DB=$(2).odb SCAN_NETLIST=$(2).new SCAN_CHANGE=$(3) \
	  openroad -no_init -no_splash -threads 1 -exit sim/scan/write_netlist.tcl > $(2).log 2>&1
	@rm -f $(2).odb
	@test -s $(2).new || { tail -20 $(2).log; echo "scan: openroad wrote no netlist"; exit 1; }
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

$(SCAN_DIR)/port/netlist.v: FORCE
	$(call scan_netlist,$(SCAN_PORT_RESULTS)/$(SCAN_STAGE).odb,$@,)

$(SCAN_DIR)/top/netlist.v: FORCE
	$(call scan_netlist,$(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb,$@,)

$(SCAN_DIR)/bad/netlist.v: FORCE
	$(call scan_netlist,$(SCAN_PORT_RESULTS)/$(SCAN_STAGE).odb,$@,$(CURDIR)/tests/cases/scan_bad.tcl)

# CHAINS AND TESTBENCHES
# The top's chains pass through the partition, whose own trace gives their
# length and inversion there. The top's trees start at its test muxes.
SCAN_TOP_port := rau_port
SCAN_TOP_bad  := rau_port
SCAN_TOP_top  := rau_top
SCAN_TRACE_top := --block rau_port=$(SCAN_DIR)/port/chains.json --root-cell '*_test_mux.u_nand_out'
SCAN_CLOCKS_port := --clock cclk --clock lclk
SCAN_CLOCKS_bad  := --clock cclk --clock lclk
SCAN_CLOCKS_top  := --clock tclk --held 'cclk_*' --held 'lclk*' --held rclk
SCAN_NETLISTS_port := $(SCAN_DIR)/port/netlist.v
SCAN_NETLISTS_bad  := $(SCAN_DIR)/bad/netlist.v
SCAN_NETLISTS_top  := $(SCAN_DIR)/port/netlist.v $(SCAN_DIR)/top/netlist.v

$(SCAN_DIR)/top/chains.json: $(SCAN_DIR)/port/chains.json
$(SCAN_DIR)/top/obj/Vscan_tb: $(SCAN_DIR)/port/netlist.v

$(SCAN_DIR)/%/chains.json: $(SCAN_DIR)/%/netlist.v scripts/scan_shift.py
	$(SCAN_TOOL) trace --netlist $< --top $(SCAN_TOP_$*) $(SCAN_TRACE_$*) \
	  --liberty $(SCAN_CELL_LIBS) $(SCAN_MACRO_LIBS) --out $@ > $(@D)/trace.log 2>&1 \
	  || { tail -20 $(@D)/trace.log; exit 1; }

$(SCAN_DIR)/%/scan_tb.sv: $(SCAN_DIR)/%/chains.json scripts/scan_shift.py
	$(SCAN_TOOL) bench --chains $< $(SCAN_CLOCKS_$*) --out $@

$(SCAN_DIR)/%/obj/Vscan_tb: $(SCAN_DIR)/%/scan_tb.sv $(SCAN_DIR)/%/netlist.v $(SCAN_MODELS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module scan_tb \
	  -j $(SCAN_THREADS) --threads 1 \
	  -Mdir $(@D) -o Vscan_tb \
	  $(SCAN_MODELS) $(SCAN_NETLISTS_$*) $< > $(SCAN_DIR)/$*/build.log 2>&1 \
	  || { tail -40 $(SCAN_DIR)/$*/build.log; exit 1; }

# SHIFT
# A simulation that stops early leaves chains without a result line, which
# the check reports as a failure. The functional clocks stay low at the top,
# and every other functional input takes random values on every edge.
define scan_run
	timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/$(1)/obj/Vscan_tb $(3) > $(SCAN_DIR)/$(1)/$(2).log 2>&1 \
	  || echo "simulation ended with status $$?" >> $(SCAN_DIR)/$(1)/$(2).log
endef

scan-shift-port scan-shift-top: scan-shift-%: $(SCAN_DIR)/%/obj/Vscan_tb
	$(call scan_run,$*,sim)
	$(SCAN_TOOL) check --chains $(SCAN_DIR)/$*/chains.json --log $(SCAN_DIR)/$*/sim.log

# The bad partition must fail for each planted fault, and the tied scan
# enable must show in the simulation as well as in the trace. The good
# partition must fail when scan_en drops for one edge, since its flops then
# load their functional inputs.
scan-shift-bad: $(SCAN_DIR)/bad/obj/Vscan_tb $(SCAN_DIR)/port/obj/Vscan_tb
	$(call scan_run,bad,sim)
	! $(SCAN_TOOL) check --chains $(SCAN_DIR)/bad/chains.json --log $(SCAN_DIR)/bad/sim.log > $(SCAN_DIR)/bad/check.log
	grep -q "^FAIL rau_port: [0-9]* scan flops are on no chain" $(SCAN_DIR)/bad/check.log
	grep -q "^FAIL rau_port: .* takes its scan enable from ?TIELO" $(SCAN_DIR)/bad/check.log
	grep -q "^FAIL rau_port: chain 1 crosses from lclk to cclk at .* without a lockup latch" $(SCAN_DIR)/bad/check.log
	grep -q "^FAIL rau_port: chain 0 ends on synchronizer stage" $(SCAN_DIR)/bad/check.log
	grep -Eq "^ +1 .* FAIL \(.*bits wrong" $(SCAN_DIR)/bad/check.log
	$(call scan_run,port,sim_enable_drop,+scan_en_drop)
	! $(SCAN_TOOL) check --chains $(SCAN_DIR)/port/chains.json --log $(SCAN_DIR)/port/sim_enable_drop.log > $(SCAN_DIR)/port/check_enable_drop.log
	grep -q "^rau_port: scan_en was low at cycle" $(SCAN_DIR)/port/check_enable_drop.log
	grep -Eq "^ +0 .* FAIL \(.*bits wrong" $(SCAN_DIR)/port/check_enable_drop.log
	grep -Eq "^ +1 .* FAIL \(.*bits wrong" $(SCAN_DIR)/port/check_enable_drop.log
	@echo "scan-shift-bad: the bad case failed as planted"

.PHONY: scan-shift-port scan-shift-top scan-shift-bad

# FOUR-STATE SIMULATION
# Icarus 13 cannot elaborate the RTL (variable indices into multidimensional
# packed arrays), so the netlists stand in for it, with the same cell models
# as the shift check.
XPROP_TIMEOUT ?= 3000

define xprop_copy
	@test -f $(1) || { echo "xprop: no netlist $(1), run the flow first"; exit 1; }
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then cp $(1) $(2); echo "xprop: copied $(1)"; fi
endef

$(XPROP_DIR)/synth/port.v: FORCE
	$(call xprop_copy,$(SCAN_PORT_RESULTS)/1_2_yosys.v,$@)

$(XPROP_DIR)/synth/top.v: FORCE
	$(call xprop_copy,$(SCAN_TOP_RESULTS)/1_2_yosys.v,$@)

$(XPROP_DIR)/%/xprop.vvp: sim/xprop/xprop_tb.sv $(SCAN_MODELS) $(XPROP_DIR)/%/port.v $(XPROP_DIR)/%/top.v
	iverilog -g2012 -s xprop_tb -o $@ sim/xprop/xprop_tb.sv $(SCAN_MODELS) \
	  $(XPROP_DIR)/$*/port.v $(XPROP_DIR)/$*/top.v > $(@D)/compile.log 2>&1 \
	  || { tail -20 $(@D)/compile.log; exit 1; }

define xprop_run
	timeout $(XPROP_TIMEOUT) vvp -n $(XPROP_DIR)/$(1)/xprop.vvp > $(XPROP_DIR)/$(1)/sim.log 2>&1 \
	  || echo "simulation ended with status $$?" >> $(XPROP_DIR)/$(1)/sim.log
endef

# The placed netlists carry the chains, so only they show scan_out.
$(XPROP_DIR)/placed/port.v: $(SCAN_DIR)/port/netlist.v
	@mkdir -p $(@D)
	cp $< $@

$(XPROP_DIR)/placed/top.v: $(SCAN_DIR)/top/netlist.v
	@mkdir -p $(@D)
	cp $< $@

xprop-synth xprop-placed: xprop-%: $(XPROP_DIR)/%/xprop.vvp
	$(call xprop_run,$*)
	@grep -v '^sim/xprop' $(XPROP_DIR)/$*/sim.log
	grep -qx "XPROP PASS" $(XPROP_DIR)/$*/sim.log
	! grep -q "XPROP FAIL\|simulation ended" $(XPROP_DIR)/$*/sim.log

xprop: xprop-synth xprop-placed

# PLANTED MISSING RESET
# The patch takes the reset off the hairpin buffer's occupancy count in a
# copy of the RTL, which the flow's own synthesis then maps. hp_ready must
# come out unknown.
XPROP_BAD := $(XPROP_DIR)/bad
XPROP_BAD_FILES = $(subst $(CURDIR)/rtl/,$(CURDIR)/$(XPROP_BAD)/rtl/,$(shell python3 scripts/design_files.py design.json))

$(XPROP_BAD)/top.v: tests/cases/xprop_no_reset.patch $(shell python3 scripts/design_files.py design.json) flow/synth.tcl
	rm -rf $(XPROP_BAD)/rtl $(XPROP_BAD)/flow
	@mkdir -p $(XPROP_BAD)
	cp -r rtl $(XPROP_BAD)/rtl
	patch -p1 --fuzz=0 -d $(XPROP_BAD) < tests/cases/xprop_no_reset.patch
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/rau_top/config.mk WORK_HOME=$(CURDIR)/$(XPROP_BAD)/flow \
	  NUM_CORES=$(SCAN_THREADS) VERILOG_FILES="$(XPROP_BAD_FILES)" \
	  do-yosys-canonicalize do-yosys > $(XPROP_BAD)/synth.log 2>&1 \
	  || { tail -20 $(XPROP_BAD)/synth.log; exit 1; }
	cp $(XPROP_BAD)/flow/results/asap7/rau_top/base/1_2_yosys.v $@

$(XPROP_BAD)/port.v: $(XPROP_DIR)/synth/port.v
	cp $< $@

xprop-bad: $(XPROP_BAD)/xprop.vvp
	$(call xprop_run,bad)
	grep -q "^XPROP FAIL" $(XPROP_BAD)/sim.log
	awk '$$1 == "hp_ready" && $$2 ~ /^[0-9]+$$/ && $$3 > 0 { found = 1 } END { exit !found }' $(XPROP_BAD)/sim.log
	@echo "xprop-bad: the bad case failed as planted"

.PHONY: xprop xprop-synth xprop-placed xprop-bad
