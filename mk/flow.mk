FLOW_CORES ?= 8
FLOW_BUILD := $(BUILD)/flow
FLOW_ROOT := $(CURDIR)

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_CORES)

# CONTENT STAMPS
# A stamp holds the hash of a stage's scripts and of its own section of
# config.mk, and is rewritten only when that hash changes. A stage's
# database depends on the stamp, so make restarts from the first stage
# whose inputs' content changed, however the files' times moved.
define stamp
	@mkdir -p $(dir $@)
	@{ cat $(2) ; awk '/^# [A-Z][A-Z ]*$$/ { on = index(" $(3) ", " " substr($$0, 3) " ") > 0 } on' $(1) ; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FORCE:

.PHONY: FORCE

# PARTITION
PORT_CONFIG := flow/rau_port/config.mk
PORT_WORK := $(FLOW_BUILD)/rau_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/rau_port/base
PORT_STAMPS := $(PORT_WORK)/stamps
PORT_RTL = $(shell python3 scripts/design_files.py designs/rau_port.json)

$(PORT_STAMPS)/synth.sha: FORCE
	$(call stamp,$(PORT_CONFIG),$(PORT_RTL) flow/synth.tcl flow/rau_port/setup.tcl,DESIGN LIBRARIES SYNTHESIS)

$(PORT_STAMPS)/constraints.sha: FORCE
	$(call stamp,$(PORT_CONFIG),constraints/rau_port.sdc,CONSTRAINTS)

$(PORT_STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(PORT_CONFIG),flow/lib/pins.tcl flow/rau_port/pins.tcl flow/rau_port/floorplan.tcl flow/rau_port/pdn.tcl flow/scan_swap.tcl,FLOORPLAN)

$(PORT_STAMPS)/place.sha: FORCE
	$(call stamp,$(PORT_CONFIG),flow/scan_stitch.tcl flow/lib/post_global_place.tcl flow/lib/connect_supplies.tcl,PLACEMENT)

$(PORT_RESULTS)/1_2_yosys.v: $(PORT_STAMPS)/synth.sha
	$(call orfs,rau_port) do-yosys-canonicalize do-yosys

# Yosys reads no SDC, so a new SDC restarts the flow from the database.
$(PORT_RESULTS)/1_synth.odb: $(PORT_RESULTS)/1_2_yosys.v $(PORT_STAMPS)/constraints.sha
	cp constraints/rau_port.sdc $(PORT_RESULTS)/1_2_yosys.sdc
	$(call orfs,rau_port) do-1_synth

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_RESULTS)/1_synth.odb $(PORT_STAMPS)/floorplan.sha
	$(call orfs,rau_port) do-floorplan

$(PORT_RESULTS)/3_3_place_gp.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_STAMPS)/place.sha
	$(call orfs,rau_port) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/3_3_place_gp.odb
	$(call orfs,rau_port) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PORT_STAMPS)/cts.sha: FORCE
	$(call stamp,$(PORT_CONFIG),flow/rau_port/clock_tree.tcl flow/rau_port/leaf_sizes.tcl flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/macro_clocks.tcl flow/lib/shift_hold.tcl flow/lib/connect_supplies.tcl,CLOCK TREE)

$(PORT_STAMPS)/route.sha: FORCE
	$(call stamp,$(PORT_CONFIG),/dev/null,ROUTING)

$(PORT_STAMPS)/finish.sha: FORCE
	$(call stamp,$(PORT_CONFIG),flow/lib/final_timing.tcl flow/lib/timing_summary.tcl,FINISH)

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_STAMPS)/cts.sha
	$(call orfs,rau_port) do-4_1_cts
	FLOW_DB=$(FLOW_ROOT)/$(PORT_RESULTS)/4_1_cts.odb FLOW_OUT=$(FLOW_ROOT)/$(PORT_RESULTS)/4_cts.odb \
	  $(call orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_STAMPS)/route.sha
	$(call orfs,rau_port) do-5_1_grt

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_1_grt.odb
	$(call orfs,rau_port) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/5_route.odb $(PORT_STAMPS)/finish.sha
	$(call orfs,rau_port) do-finish

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/6_final.odb
	$(call orfs,rau_port) do-gds

synth-port: $(PORT_RESULTS)/1_synth.odb
floorplan-port: $(PORT_RESULTS)/2_floorplan.odb
place-port: $(PORT_RESULTS)/3_place.odb
cts-port: $(PORT_RESULTS)/4_cts.odb
grt-port: $(PORT_RESULTS)/5_1_grt.odb
route-port: $(PORT_RESULTS)/5_route.odb
final-port: $(PORT_RESULTS)/6_final.odb
gds-port: $(PORT_RESULTS)/6_final.gds

# PARTITION VIEWS FOR THE TOP
PORT_VIEWS := $(PORT_WORK)/views
# An earlier stage lets the top start before the partition is routed
# (make views-port PORT_VIEW_STAGE=5_1_grt), with estimated parasitics.
PORT_VIEW_STAGE ?= 6_final

# The abstract is replaced only when its outline or pins change, so new
# timing views leave the top's placement standing. Its obstructions grow as
# the partition is routed, but the top's floorplan blocks M2 to M6 over
# every partition anyway.
$(PORT_VIEWS)/views.done: $(PORT_RESULTS)/$(PORT_VIEW_STAGE).odb flow/rau_port/views.tcl constraints/rau_port.sdc
	@mkdir -p $(PORT_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(FLOW_ROOT)/$(PORT_RESULTS)/$(PORT_VIEW_STAGE).odb \
	  VIEW_SPEF=$(if $(filter 6_final,$(PORT_VIEW_STAGE)),$(FLOW_ROOT)/$(PORT_RESULTS)/6_final.spef) \
	  VIEW_DIR=$(FLOW_ROOT)/$(PORT_VIEWS) \
	  $(call orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rau_port/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	  || exit 1 ; \
	done
	echo "$(PORT_VIEW_STAGE)" > $(PORT_VIEWS)/stage.txt
	sed '/^ *OBS/,/^ *END *$$/d' $(PORT_VIEWS)/rau_port.lef.new > $(PORT_VIEWS)/outline.new
	cmp -s $(PORT_VIEWS)/outline.new $(PORT_VIEWS)/outline.txt && rm $(PORT_VIEWS)/outline.new || { cp $(PORT_VIEWS)/rau_port.lef.new $(PORT_VIEWS)/rau_port.lef ; mv $(PORT_VIEWS)/outline.new $(PORT_VIEWS)/outline.txt ; }
	touch $@

$(PORT_VIEWS)/rau_port.lef: $(PORT_VIEWS)/views.done

views-port: $(PORT_VIEWS)/views.done

# TOP
TOP_CONFIG := flow/rau_top/config.mk
TOP_WORK := $(FLOW_BUILD)/rau_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rau_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rau_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RTL = $(shell python3 scripts/design_files.py design.json)

# Yosys does not read the parasitics file (flow/rau_top/setup.tcl); the
# floorplan stage's timing repair is the first to use it.
$(TOP_STAMPS)/synth.sha: FORCE
	$(call stamp,$(TOP_CONFIG),$(TOP_RTL) flow/synth.tcl,DESIGN LIBRARIES SYNTHESIS)

$(TOP_STAMPS)/constraints.sha: FORCE
	$(call stamp,$(TOP_CONFIG),constraints/rau_top.sdc,CONSTRAINTS)

$(TOP_STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/lib/pins.tcl flow/lib/outline.tcl flow/rau_top/pins.tcl flow/rau_top/floorplan.tcl flow/rau_top/pdn.tcl flow/scan_swap.tcl flow/rau_top/setup.tcl,FLOORPLAN)

$(TOP_STAMPS)/place.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/scan_stitch.tcl flow/lib/post_global_place.tcl flow/lib/scan_enable.tcl flow/lib/connect_supplies.tcl flow/rau_top/clock_cells.tcl flow/rau_top/place_density.tcl,PLACEMENT)

# The top's netlist needs no view of the partition, which synthesis keeps
# as a black box; its database does.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	$(call orfs,rau_top) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/constraints.sha $(PORT_VIEWS)/rau_port.lef
	cp constraints/rau_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,rau_top) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha
	$(call orfs,rau_top) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(call orfs,rau_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_STAMPS)/detail.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/lib/post_detail_place.tcl flow/lib/connect_supplies.tcl,DETAILED PLACEMENT)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/detail.sha
	$(call orfs,rau_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_STAMPS)/cts.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/rau_top/clock_tree.tcl flow/rau_top/column_balance.tcl flow/rau_top/root_buffer.tcl flow/lib/tree_balance.tcl flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/macro_clocks.tcl flow/lib/shift_hold.tcl flow/lib/connect_supplies.tcl flow/rau_top/clock_balance.tcl flow/lib/clock_latency.tcl flow/rau_top/shift_balance.tcl,CLOCK TREE)

$(TOP_STAMPS)/route.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/rau_top/route_layers.tcl,ROUTING)

$(TOP_STAMPS)/finish.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/lib/final_timing.tcl flow/lib/timing_summary.tcl flow/rau_top/final_supplies.tcl,FINISH)

# The top's shift step delays the tclk input of the register and lane test
# muxes to the core tree (flow/rau_top/shift_balance.tcl) and leaves its
# remaining shift hold misses open (RAU_SHIFT_HOLD_REPAIR = 0).
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(call orfs,rau_top) do-4_1_cts
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/4_1_cts.odb FLOW_OUT=$(FLOW_ROOT)/$(TOP_RESULTS)/4_cts.odb \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

$(TOP_STAMPS)/balance.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/rau_top/grt_balance.tcl flow/lib/violators.tcl flow/lib/tree_balance.tcl flow/rau_top/memory_hold.tcl flow/lib/clock_latency.tcl flow/lib/macro_clocks.tcl flow/lib/timing_summary.tcl flow/lib/connect_supplies.tcl,GLOBAL ROUTE BALANCE)

# The flow's global route is kept as 5_1_grt_route.odb, and the core tree
# is balanced again on its routes (flow/rau_top/grt_balance.tcl) into
# 5_1_grt_balance.odb.
$(TOP_RESULTS)/5_1_grt_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha
	$(call orfs,rau_top) do-5_1_grt
	mv $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_RESULTS)/5_1_grt_balance.odb: $(TOP_RESULTS)/5_1_grt_route.odb $(TOP_STAMPS)/balance.sha
	FLOW_OUT=$(FLOW_ROOT)/$@ \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rau_top/grt_balance.tcl RUN_LOG_NAME_STEM=5_1_balance

$(TOP_STAMPS)/shift.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/rau_top/grt_shift.tcl flow/rau_top/shift_balance.tcl constraints/rau_top_shift.sdc flow/lib/connect_supplies.tcl,GLOBAL ROUTE SHIFT)

# The shift step sets the shift delay chains again on the global routes
# and repairs hold in shift (flow/rau_top/grt_shift.tcl).
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_1_grt_balance.odb $(TOP_STAMPS)/shift.sha
	FLOW_DB=$(FLOW_ROOT)/$< FLOW_OUT=$(FLOW_ROOT)/$@ \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rau_top/grt_shift.tcl RUN_LOG_NAME_STEM=5_1_shift

$(TOP_STAMPS)/eco.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/lib/route_eco.tcl flow/lib/unrouted_nets.tcl flow/lib/extract.tcl,ROUTE ECO)

$(TOP_STAMPS)/detail_route.sha: FORCE
	$(call stamp,$(TOP_CONFIG),/dev/null,DETAILED ROUTE)

# The detailed route runs in two stages, so that each ends within a
# session: the flow's own, kept as 5_2_route_first.odb, and a continuation
# on its wires (flow/lib/route_more.tcl).
$(TOP_RESULTS)/5_2_route_first.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/detail_route.sha
	$(call orfs,rau_top) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_first.rpt

$(TOP_STAMPS)/hold_edit.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/lib/hold_eco_edit.tcl flow/lib/violators.tcl flow/lib/extract.tcl,ROUTE HOLD ECO)

$(TOP_STAMPS)/route_more.sha: FORCE
	$(call stamp,$(TOP_CONFIG),flow/lib/route_more.tcl flow/lib/unrouted_nets.tcl,ROUTE CONTINUATION)

# Between the two, the hold ECO's edit (flow/lib/hold_eco_edit.tcl) pads
# the endpoints under the hold margin on the first route's extraction, and
# the continuation routes the changed nets with the rest. The
# continuation runs again, up to three times, when it stops in pin access
# (DRT-1231) and leaves its marker.
$(TOP_RESULTS)/5_2_route_first.spef: $(TOP_RESULTS)/5_2_route_first.odb $(TOP_STAMPS)/hold_edit.sha
	FLOW_DB=$(FLOW_ROOT)/$< FLOW_SPEF=$(FLOW_ROOT)/$@ \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_2_extract

$(TOP_RESULTS)/5_2_route_hold.odb: $(TOP_RESULTS)/5_2_route_first.spef
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/5_2_route_first.odb FLOW_SPEF=$(FLOW_ROOT)/$< \
	  RAU_HOLD_ECO_DB=$(FLOW_ROOT)/$@ RAU_HOLD_ECO_STATE=$(FLOW_ROOT)/$(TOP_RESULTS)/5_2_route_hold.tcl \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/hold_eco_edit.tcl RUN_LOG_NAME_STEM=5_2_hold

# The continuation's database is a target of its own, so that a session
# that stops after it starts again at the fill. A working copy newer than
# the hold edit's database is that of a round stopped in pin access, whose
# nets without access have lost their wires; a new session goes on from it.
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_hold.odb $(TOP_STAMPS)/route_more.sha
	test $(TOP_RESULTS)/5_2_route_work.odb -nt $< || { cp $< $(TOP_RESULTS)/5_2_route_work.new && mv $(TOP_RESULTS)/5_2_route_work.new $(TOP_RESULTS)/5_2_route_work.odb ; }
	for round in 1 2 3; do \
	  rm -f $(TOP_RESULTS)/5_2_route_access.txt ; \
	  if FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/5_2_route_work.odb FLOW_OUT=$(FLOW_ROOT)/$(TOP_RESULTS)/5_2_route.odb \
	    RAU_ROUTE_ACCESS_MARKER=$(FLOW_ROOT)/$(TOP_RESULTS)/5_2_route_access.txt \
	    $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_more.tcl RUN_LOG_NAME_STEM=5_2_route_more_$$round ; \
	  then break ; fi ; \
	  test -f $(TOP_RESULTS)/5_2_route_access.txt && test $$round -lt 3 || exit 1 ; \
	done
	rm $(TOP_RESULTS)/5_2_route_work.odb

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_2_route.odb
	$(call orfs,rau_top) do-5_3_fillcell

# The top's timing is repaired on its detailed routes by a scripted ECO
# (flow/lib/route_eco.tcl), which writes the routed database that the
# finish stage reads.
# Extraction runs in a session of its own (flow/lib/extract.tcl).
$(TOP_RESULTS)/5_3_fillcell.spef: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.sha
	FLOW_DB=$(FLOW_ROOT)/$< FLOW_SPEF=$(FLOW_ROOT)/$@ \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/extract.tcl RUN_LOG_NAME_STEM=5_3_extract

# With RAU_ROUTE_ECO = 0 in the top's configuration the routed database is
# the filled one, as the stock flow has it.
TOP_ROUTE_ECO := $(shell awk '$$1 == "export" && $$2 == "RAU_ROUTE_ECO" { print $$4 }' $(TOP_CONFIG))
ifeq ($(TOP_ROUTE_ECO),1)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_3_fillcell.spef $(TOP_STAMPS)/eco.sha
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/5_3_fillcell.odb FLOW_SPEF=$(FLOW_ROOT)/$(TOP_RESULTS)/5_3_fillcell.spef \
	  FLOW_OUT=$(FLOW_ROOT)/$(TOP_RESULTS)/5_route.odb \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,rau_top) do-5_route.sdc
else
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.sha
	$(call orfs,rau_top) do-5_route do-5_route.sdc
endif

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish.sha
	$(call orfs,rau_top) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.gds
	$(call orfs,rau_top) do-gds

synth-top: $(TOP_RESULTS)/1_2_yosys.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.odb
gds-top: $(TOP_RESULTS)/6_final.gds

# CONTINUOUS INTEGRATION
# The partition through global placement, then the gate on that database.
flow-ci: $(PORT_RESULTS)/3_3_place_gp.odb
	for mode in high low shift; do \
	  FLOW_DB=$(FLOW_ROOT)/$(PORT_RESULTS)/3_3_place_gp.odb SIGNOFF_MODE=$$mode \
	  $(call orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=flow_gate_$$mode \
	  || exit 1 ; \
	done

early-port: $(PORT_RESULTS)/3_3_place_gp.odb
	signoff run signoff/rau_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb

early-top: $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/rau_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

.PHONY: synth-port floorplan-port place-port cts-port grt-port route-port final-port gds-port views-port synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top flow-ci early-port early-top

# TIMING REPORTS
# make timing-port STAGE=6_final MODE=shift
STAGE ?= 3_place
MODE ?= high
timing-port:
	FLOW_DB=$(FLOW_ROOT)/$(PORT_RESULTS)/$(STAGE).odb SIGNOFF_MODE=$(MODE) \
	  FLOW_SPEF=$(if $(filter 6_final,$(STAGE)),$(FLOW_ROOT)/$(PORT_RESULTS)/6_final.spef) \
	  $(call orfs,rau_port) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE)_$(MODE)

timing-top:
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/$(STAGE).odb SIGNOFF_MODE=$(MODE) \
	  FLOW_SPEF=$(if $(filter 6_final,$(STAGE)),$(FLOW_ROOT)/$(TOP_RESULTS)/6_final.spef) \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE)_$(MODE)

.PHONY: timing-port timing-top

# PICTURES
# make picture BLOCK=rau_port STAGE=3_place PICTURE=runs/rau_port_place.png
BLOCK ?= rau_port
PICTURE ?= $(FLOW_BUILD)/$(BLOCK)_$(STAGE).png
picture:
	@mkdir -p $(FLOW_BUILD)/pictures
	FLOW_DB=$(FLOW_ROOT)/$(FLOW_BUILD)/$(BLOCK)/results/asap7/$(BLOCK)/base/$(STAGE).odb \
	  PICTURE_DEF=$(FLOW_ROOT)/$(FLOW_BUILD)/pictures/$(BLOCK)_$(STAGE).def \
	  $(call orfs,$(BLOCK)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/picture.tcl RUN_LOG_NAME_STEM=picture
	PICTURE_DEF=$(FLOW_ROOT)/$(FLOW_BUILD)/pictures/$(BLOCK)_$(STAGE).def PICTURE=$(PICTURE) \
	  PICTURE_LEFS="$$($(call orfs,$(BLOCK)) --eval='print-lefs: ; @echo $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)' print-lefs)" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/picture.py

.PHONY: picture

# CLOCK WIRES
# make clock-wires-top STAGE=5_1_grt: the core tree's arrivals and wire
# delays on a stage's own parasitics (flow/lib/clock_wires.tcl).
clock-wires-top:
	@mkdir -p $(FLOW_BUILD)/clock_wires
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/$(STAGE).odb SIGNOFF_MODE=high \
	  CLOCK_WIRES_OUT=$(FLOW_ROOT)/$(FLOW_BUILD)/clock_wires/rau_top_$(STAGE).txt \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/clock_wires.tcl RUN_LOG_NAME_STEM=clock_wires_$(STAGE)

.PHONY: clock-wires-top

# PULSE WIDTH
# make pulse-width-top STAGE=4_cts: minimum pulse width over every clock
# pin at SS and FF, and the worst clock slew at SS on the clock pins of the
# switch's synchronizers and the power-up detector (flow/lib/pulse_width.tcl).
PULSE_REGISTERS := u_clocks.u_switch.u_sync_*/CLK u_clocks.u_switch.u_power_rst_*/CLK \
  u_clocks.enable_*/CLK u_clocks.u_power_core.*/CLK u_clocks.u_power_reg.*/CLK \
  u_clocks.overlap*/CLK u_clocks.power_rst_n*/CLK
pulse-width-top:
	FLOW_DB=$(FLOW_ROOT)/$(TOP_RESULTS)/$(STAGE).odb SIGNOFF_MODE=$(MODE) \
	  FLOW_SPEF=$(if $(filter 6_final,$(STAGE)),$(FLOW_ROOT)/$(TOP_RESULTS)/6_final.spef) \
	  RAU_PULSE_REGISTERS="$(PULSE_REGISTERS)" \
	  $(call orfs,rau_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/pulse_width.tcl RUN_LOG_NAME_STEM=pulse_width_$(STAGE)_$(MODE)

.PHONY: pulse-width-top
