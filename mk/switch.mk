# RATE SWITCH SIMULATION
# make switch SWITCH_STAGE=6_final
# The top's clock network is simulated with SDF from the named database, at
# the slow and fast corners. Before routing the wires are estimated from
# placement.
SWITCH_BUILD := $(BUILD)/switch
SWITCH_ROOT := $(CURDIR)/$(SWITCH_BUILD)
SWITCH_VARIANT ?= base
SWITCH_STAGE ?= 6_final
SWITCH_THREADS ?= 3
SWITCH_RESULTS = $(CURDIR)/$(BUILD)/flow/rau_top/results/asap7/rau_top/$(SWITCH_VARIANT)
SWITCH_WORK = $(SWITCH_ROOT)/$(SWITCH_VARIANT)_$(SWITCH_STAGE)
SWITCH_SPEF = $(if $(filter 6_final,$(SWITCH_STAGE)),$(SWITCH_WORK)/6_final.spef)

switch_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rau_top/config.mk \
  WORK_HOME=$(SWITCH_ROOT)/orfs LOG_DIR=$(SWITCH_WORK)/logs \
  NUM_CORES=$(SWITCH_THREADS)

# The database is copied first, so that a flow run in progress cannot
# change it between the export and the record.
$(SWITCH_WORK)/netlist.v: $(SWITCH_RESULTS)/$(SWITCH_STAGE).odb sim/switch/export.tcl
	@mkdir -p $(SWITCH_WORK)
	cp $(SWITCH_RESULTS)/$(SWITCH_STAGE).odb $(SWITCH_WORK)/
	$(if $(SWITCH_SPEF),cp $(SWITCH_RESULTS)/6_final.spef $(SWITCH_WORK)/)
	SWITCH_DB=$(SWITCH_WORK)/$(SWITCH_STAGE).odb SWITCH_SPEF=$(SWITCH_SPEF) SWITCH_OUT=$(SWITCH_WORK) \
	  $(switch_orfs) run RUN_SCRIPT=$(CURDIR)/sim/switch/export.tcl RUN_LOG_NAME_STEM=export \
	  > $(SWITCH_WORK)/export.log 2>&1
	grep -q "^export: done" $(SWITCH_WORK)/export.log

switch: $(SWITCH_WORK)/netlist.v scripts/rate_switch.py
	python3 scripts/rate_switch.py --netlist $(SWITCH_WORK)/netlist.v \
	  --sdf slow=$(SWITCH_WORK)/slow.sdf --sdf fast=$(SWITCH_WORK)/fast.sdf \
	  --work $(SWITCH_WORK)/sim --threads $(SWITCH_THREADS)

# Both gates tied open must fail on the pulse width and on the overlap
# check. The case runs without delays on a sample of the clock pins, beside
# the same run of the design as it is, which must pass, so that the miss
# comes from the planted fault and not from the layout.
switch-bad: $(SWITCH_WORK)/netlist.v scripts/rate_switch.py tests/cases/switch_both_gates.txt
	python3 scripts/rate_switch.py --netlist $(SWITCH_WORK)/netlist.v --sdf ideal=none \
	  --work $(SWITCH_WORK)/control --threads $(SWITCH_THREADS) --sample 2000 > $(SWITCH_WORK)/control.log 2>&1
	! python3 scripts/rate_switch.py --netlist $(SWITCH_WORK)/netlist.v --sdf ideal=none \
	  --work $(SWITCH_WORK)/bad --threads $(SWITCH_THREADS) --sample 2000 \
	  --edit tests/cases/switch_both_gates.txt > $(SWITCH_WORK)/bad.log 2>&1
	grep -q "^SWITCH ideal a_to_b .* MISS$$" $(SWITCH_WORK)/bad.log
	grep -q "^miss: ideal a_to_b: shortest pulse" $(SWITCH_WORK)/bad.log
	grep -q "^miss: ideal: both gate enables high" $(SWITCH_WORK)/bad.log
	@echo "switch-bad: the bad case failed as planted"

.PHONY: switch switch-bad
