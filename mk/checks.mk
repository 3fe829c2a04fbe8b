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
