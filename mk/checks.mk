CHECK_STAGE ?= 3_3_place_gp

# FLOORPLAN AND SCAN
check-floorplan-port: $(PORT_RESULTS)/$(CHECK_STAGE).odb
	FLOW_DB=$(FLOW_ROOT)/$(PORT_RESULTS)/$(CHECK_STAGE).odb \
	  $(call orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-top: $(TOP_RESULTS)/$(CHECK_STAGE).odb
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/$(CHECK_STAGE).odb \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The bad case must fail, and for its three planted faults, not by a crash.
check-floorplan-bad: $(PORT_RESULTS)/$(CHECK_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/checks
	! FLOW_DB=$(FLOW_ROOT)/$(PORT_RESULTS)/$(CHECK_STAGE).odb CHECK_CHANGE=$(FLOW_ROOT)/tests/cases/floorplan_bad.tcl \
	  $(call orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  > $(FLOW_BUILD)/checks/floorplan_bad.log 2>&1
	grep -q "FAIL rau_port: macro .* is MX" $(FLOW_BUILD)/checks/floorplan_bad.log
	grep -q "FAIL rau_port: port ln_data\[0\] is on the south edge" $(FLOW_BUILD)/checks/floorplan_bad.log
	grep -q "FAIL rau_port: MAX_ROUTING_LAYER is M7" $(FLOW_BUILD)/checks/floorplan_bad.log
	@echo "check-floorplan-bad: the bad case failed as planted"

check-floorplan: check-floorplan-port check-floorplan-bad

.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-floorplan-bad

# OWN LAYOUT CHECKS
# make -j4 own-checks PORT_STAGE=6_final TOP_STAGE=6_final
CHECKS_BUILD := $(BUILD)/checks
CHECKS_ROOT := $(FLOW_ROOT)/$(CHECKS_BUILD)
CHECK_CORES ?= 4
PORT_STAGE ?= 6_final
TOP_STAGE ?= 6_final
BAD_STAGE ?= 3_place

check_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1) \
  LOG_DIR=$(CHECKS_ROOT)/logs/$(1) \
  NUM_CORES=$(CHECK_CORES)

# Liberty files of a level at a corner, as its flow reads them. Reading the
# flow's configuration takes about a minute, so the list is kept.
$(CHECKS_BUILD)/libs/%.txt: flow/rau_port/config.mk flow/rau_top/config.mk
	@mkdir -p $(dir $@)
	$(call check_orfs,$(subst _SLOW,,$(subst _FAST,,$*))) \
	  --eval='print-libs: ; @echo $$($(lastword $(subst _, ,$*))_LIB_FILES)' print-libs > $@.new
	test -s $@.new && mv $@.new $@

# Databases are named by their absolute path, so that make judges them by
# date alone and never restarts the flow from a check. A missing database
# stops the check.
PORT_DB := $(FLOW_ROOT)/$(PORT_RESULTS)
TOP_DB := $(FLOW_ROOT)/$(TOP_RESULTS)

$(FLOW_ROOT)/$(FLOW_BUILD)/%:
	@echo "missing flow result $@"
	@exit 1

# A final database comes with its netlist and extraction. For an earlier
# stage the check writes the netlist and a placement estimate of the wires.
stem = $(if $(filter 6_final,$(3)),$(FLOW_ROOT)/$(2)/6_final,$(CHECKS_ROOT)/$(1)/$(3))
tree = $(if $(filter 4_% 5_% 6_%,$(1)),1,0)
PORT_STEM = $(call stem,rau_port,$(PORT_RESULTS),$(PORT_STAGE))
TOP_STEM = $(call stem,rau_top,$(TOP_RESULTS),$(TOP_STAGE))

$(CHECKS_ROOT)/rau_port/%.v: $(PORT_DB)/%.odb scripts/netlist_snapshot.tcl
	FLOW_DB=$< SNAPSHOT_STEM=$(basename $@) \
	  $(call check_orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/netlist_snapshot.tcl RUN_LOG_NAME_STEM=snapshot_$* \
	  > $(basename $@).log 2>&1

$(CHECKS_ROOT)/rau_top/%.v: $(TOP_DB)/%.odb scripts/netlist_snapshot.tcl
	FLOW_DB=$< SNAPSHOT_STEM=$(basename $@) \
	  $(call check_orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/netlist_snapshot.tcl RUN_LOG_NAME_STEM=snapshot_$* \
	  > $(basename $@).log 2>&1

# One sta session for each level, view, mode and corner, named
# LEVEL_VIEW_MODE_CORNER. A report is kept only when its session ends well.
session_word = $(word $(1),$(subst _, ,$(2)))
sta_session = CHECK_LEVEL=$(1) CHECK_VIEW=$(call session_word,3,$(2)) \
  CHECK_MODE=$(call session_word,4,$(2)) CHECK_CORNER=$(call session_word,5,$(2)) \
  CHECK_TREE=$(call tree,$(if $(filter rau_top,$(1)),$(TOP_STAGE),$(PORT_STAGE))) \
  CHECK_LIBS_FILE=$(FLOW_ROOT)/$(CHECKS_BUILD)/libs/$(1)_$(if $(filter slow,$(call session_word,5,$(2))),SLOW,FAST).txt \
  PORT_STEM=$(PORT_STEM) TOP_STEM=$(TOP_STEM) RAU_ROOT=$(FLOW_ROOT) CHECK_REPORT=$@.new \
  $(if $(BAD_CHANGE),CHECK_CHANGE=$(BAD_CHANGE))
LIB_LISTS := $(foreach level,rau_port rau_top,$(foreach corner,SLOW FAST,$(CHECKS_BUILD)/libs/$(level)_$(corner).txt))

# CLOCK TREE
# Core clock insertion and skew from the mux output, lane clocks from their
# pins, over every register and macro clock pin of both levels.
CLOCK_DIR := $(CHECKS_BUILD)/clock_tree/$(TOP_STAGE)-$(PORT_STAGE)
CLOCK_SESSIONS := $(foreach mode,high low,$(foreach corner,slow fast,$(CLOCK_DIR)/rau_top_flat_$(mode)_$(corner).txt))
PORT_CLOCK_SESSIONS := $(foreach mode,high low,$(foreach corner,slow fast,$(CLOCK_DIR)/rau_port_flat_$(mode)_$(corner).txt))

$(CLOCK_DIR)/rau_top_%.txt: $(TOP_STEM).v $(PORT_STEM).v scripts/clock_tree.tcl scripts/flat_read.tcl | $(LIB_LISTS)
	@mkdir -p $(dir $@)
	@echo "sta clock_tree $(notdir $(basename $@))"
	@$(call sta_session,rau_top,rau_top_$*) \
	  sta -no_init -no_splash -exit -threads 1 scripts/clock_tree.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; exit 1; }
	@mv $@.new $@

$(CLOCK_DIR)/rau_port_%.txt: $(PORT_STEM).v scripts/clock_tree.tcl scripts/flat_read.tcl | $(LIB_LISTS)
	@mkdir -p $(dir $@)
	@echo "sta clock_tree $(notdir $(basename $@))"
	@$(call sta_session,rau_port,rau_port_$*) \
	  sta -no_init -no_splash -exit -threads 1 scripts/clock_tree.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; exit 1; }
	@mv $@.new $@

check-clock-tree: $(CLOCK_SESSIONS)
	python3 scripts/own_checks.py clock $^ > $(CLOCK_DIR)/summary.txt; status=$$?; cat $(CLOCK_DIR)/summary.txt; exit $$status

check-clock-tree-port: $(PORT_CLOCK_SESSIONS)
	python3 scripts/own_checks.py clock $^ > $(CLOCK_DIR)/summary_port.txt; status=$$?; cat $(CLOCK_DIR)/summary_port.txt; exit $$status

# The planted case lengthens one register's clock wire by 5 ns. The check
# must fail on the core clock and name that register as the latest sink.
check-clock-tree-bad: $(CHECKS_ROOT)/rau_port/$(BAD_STAGE).v | $(LIB_LISTS)
	rm -f $(CHECKS_BUILD)/bad/clock_tree/rau_port_flat_high_slow.txt
	$(MAKE) --no-print-directory PORT_STAGE=$(BAD_STAGE) \
	  CLOCK_DIR=$(CHECKS_BUILD)/bad/clock_tree BAD_CHANGE=$(FLOW_ROOT)/tests/cases/clock_tree_bad.tcl \
	  $(CHECKS_BUILD)/bad/clock_tree/rau_port_flat_high_slow.txt
	! python3 scripts/own_checks.py clock $(CHECKS_BUILD)/bad/clock_tree/rau_port_flat_high_slow.txt \
	  > $(CHECKS_BUILD)/bad/clock_tree.log
	planted=$$(sed -n 's/^planted: //p' $(CHECKS_BUILD)/bad/clock_tree/rau_port_flat_high_slow.log) && \
	  grep -qF "  core latest $$planted " $(CHECKS_BUILD)/bad/clock_tree/rau_port_flat_high_slow.txt
	grep -q "CHECK MISS: rau_port core high slow" $(CHECKS_BUILD)/bad/clock_tree.log
	@echo "check-clock-tree-bad: the bad case failed as planted"

.PHONY: check-clock-tree check-clock-tree-port check-clock-tree-bad

# FLAT TIMING
# Both levels' netlists and parasitics read flat, against the top read with
# the partition's timing views.
TIMING_DIR := $(CHECKS_BUILD)/flat_timing/$(TOP_STAGE)-$(PORT_STAGE)
TIMING_SESSIONS := $(foreach view,flat hier,$(foreach mode,high low shift,$(foreach corner,slow fast,$(TIMING_DIR)/rau_top_$(view)_$(mode)_$(corner).txt)))
PORT_TIMING_SESSIONS := $(foreach mode,high low shift,$(foreach corner,slow fast,$(TIMING_DIR)/rau_port_flat_$(mode)_$(corner).txt))

$(TIMING_DIR)/rau_top_%.txt: $(TOP_STEM).v $(PORT_STEM).v scripts/flat_timing.tcl scripts/flat_read.tcl constraints/rau_top_shift.sdc | $(LIB_LISTS)
	@mkdir -p $(dir $@)
	@echo "sta flat_timing $(notdir $(basename $@))"
	@$(call sta_session,rau_top,rau_top_$*) \
	  sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; exit 1; }
	@mv $@.new $@

$(TIMING_DIR)/rau_port_%.txt: $(PORT_STEM).v scripts/flat_timing.tcl scripts/flat_read.tcl | $(LIB_LISTS)
	@mkdir -p $(dir $@)
	@echo "sta flat_timing $(notdir $(basename $@))"
	@$(call sta_session,rau_port,rau_port_$*) \
	  sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; exit 1; }
	@mv $@.new $@

check-flat-timing: $(TIMING_SESSIONS)
	python3 scripts/own_checks.py timing $^ > $(TIMING_DIR)/summary.txt; status=$$?; cat $(TIMING_DIR)/summary.txt; exit $$status

check-flat-timing-port: $(PORT_TIMING_SESSIONS)
	python3 scripts/own_checks.py timing $^ > $(TIMING_DIR)/summary_port.txt; status=$$?; cat $(TIMING_DIR)/summary_port.txt; exit $$status

# The planted case lengthens one core register's data wire by 1.5 ns. The
# check must fail on setup of cclk, with that register as the worst endpoint.
check-flat-timing-bad: $(CHECKS_ROOT)/rau_port/$(BAD_STAGE).v | $(LIB_LISTS)
	rm -f $(CHECKS_BUILD)/bad/flat_timing/rau_port_flat_high_slow.txt
	$(MAKE) --no-print-directory PORT_STAGE=$(BAD_STAGE) \
	  TIMING_DIR=$(CHECKS_BUILD)/bad/flat_timing BAD_CHANGE=$(FLOW_ROOT)/tests/cases/flat_timing_bad.tcl \
	  $(CHECKS_BUILD)/bad/flat_timing/rau_port_flat_high_slow.txt
	! python3 scripts/own_checks.py timing $(CHECKS_BUILD)/bad/flat_timing/rau_port_flat_high_slow.txt \
	  > $(CHECKS_BUILD)/bad/flat_timing.log
	grep -q "CHECK MISS: rau_port high slow setup cclk" $(CHECKS_BUILD)/bad/flat_timing.log
	planted=$$(sed -n 's/^planted: //p' $(CHECKS_BUILD)/bad/flat_timing/rau_port_flat_high_slow.log) && \
	  grep -A1 "^Endpoint" $(CHECKS_BUILD)/bad/flat_timing/rau_port_flat_high_slow.log | grep -qF "$${planted%/D}"
	@echo "check-flat-timing-bad: the bad case failed as planted"

.PHONY: check-flat-timing check-flat-timing-port check-flat-timing-bad

# SLVT SHARE
SLVT_DIR := $(CHECKS_BUILD)/slvt/$(TOP_STAGE)-$(PORT_STAGE)

$(SLVT_DIR)/rau_port.txt: $(PORT_DB)/$(PORT_STAGE).odb scripts/slvt_share.tcl
	@mkdir -p $(dir $@)
	FLOW_DB=$< CHECK_REPORT=$(FLOW_ROOT)/$@.new \
	  $(call check_orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share \
	  > $(basename $@).log 2>&1
	mv $@.new $@

$(SLVT_DIR)/rau_top.txt: $(TOP_DB)/$(TOP_STAGE).odb scripts/slvt_share.tcl
	@mkdir -p $(dir $@)
	FLOW_DB=$< CHECK_REPORT=$(FLOW_ROOT)/$@.new \
	  $(call check_orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share \
	  > $(basename $@).log 2>&1
	mv $@.new $@

check-slvt: $(SLVT_DIR)/rau_port.txt $(SLVT_DIR)/rau_top.txt
	python3 scripts/own_checks.py slvt $^ > $(SLVT_DIR)/summary.txt; status=$$?; cat $(SLVT_DIR)/summary.txt; exit $$status

# The planted case swaps every RVT cell of the partition to SLVT.
check-slvt-bad: $(PORT_DB)/$(BAD_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)/bad
	rm -f $(CHECKS_BUILD)/bad/slvt.txt
	FLOW_DB=$< CHECK_REPORT=$(CHECKS_ROOT)/bad/slvt.txt CHECK_CHANGE=$(FLOW_ROOT)/tests/cases/slvt_bad.tcl \
	  $(call check_orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share_bad \
	  > $(CHECKS_BUILD)/bad/slvt.log 2>&1
	! python3 scripts/own_checks.py slvt $(CHECKS_BUILD)/bad/slvt.txt > $(CHECKS_BUILD)/bad/slvt_summary.log
	grep -q "slvt_bad: [1-9][0-9]* cells swapped" $(CHECKS_BUILD)/bad/slvt.log
	grep -q "CHECK MISS: rau_port" $(CHECKS_BUILD)/bad/slvt_summary.log
	@echo "check-slvt-bad: the bad case failed as planted"

.PHONY: check-slvt check-slvt-bad

# FLOORPLAN ON THE CHOSEN STAGES
# Utilization and channels as the floorplan check measures them.
FLOORPLAN_DIR := $(CHECKS_BUILD)/floorplan/$(TOP_STAGE)-$(PORT_STAGE)

$(FLOORPLAN_DIR)/rau_port.log: $(PORT_DB)/$(PORT_STAGE).odb scripts/check_floorplan.tcl
	@mkdir -p $(dir $@)
	FLOW_DB=$< $(call check_orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_$(PORT_STAGE) > $@.new 2>&1 || { grep "CHECK FAIL" $@.new; exit 1; }
	@mv $@.new $@

$(FLOORPLAN_DIR)/rau_top.log: $(TOP_DB)/$(TOP_STAGE).odb scripts/check_floorplan.tcl
	@mkdir -p $(dir $@)
	FLOW_DB=$< $(call check_orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_$(TOP_STAGE) > $@.new 2>&1 || { grep "CHECK FAIL" $@.new; exit 1; }
	@mv $@.new $@

check-floorplan-stage: $(FLOORPLAN_DIR)/rau_port.log $(FLOORPLAN_DIR)/rau_top.log
	@grep -h "utilization:\|channels:\|CHECK" $^

.PHONY: check-floorplan-stage

# ALL OWN CHECKS
own-checks: check-clock-tree check-flat-timing check-slvt check-floorplan-stage

own-checks-bad: check-clock-tree-bad check-flat-timing-bad check-slvt-bad

.PHONY: own-checks own-checks-bad
