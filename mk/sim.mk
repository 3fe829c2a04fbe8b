# RTL SIMULATION
# The kit's standard cells that rtl/lib instantiates come from the platform at run time.

SIM_DIR      ?= $(BUILD)/sim
SIM_THREADS  ?= 4
SIM_CELLS    := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SIM_RUNS     := workload latency low errors resets rateswitch ratereverse backpressure regport ordering one_context hairpin_heavy hairpin_rate
SIM_PERIOD   := 0.94118

SIM_RTL := rtl/rau_pkg.sv \
           $(sort $(wildcard rtl/lib/*.sv)) \
           $(sort $(wildcard rtl/port/*.sv)) \
           $(sort $(wildcard rtl/top/*.sv)) \
           $(sort $(wildcard sim/macros/*.v))

SIM_KIT := $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
           $(SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
           $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SIM_TB := model/rau_model_pkg.sv \
          tb/rau_tb_pkg.sv \
          tb/rau_tb_lane.sv \
          tb/rau_tb_hairpin.sv \
          tb/rau_tb_egress.sv \
          tb/rau_tb_regport.sv \
          tb/rau_tb_clock_probe.sv \
          tb/rau_tb.sv

SIM_BIN := $(SIM_DIR)/obj/Vrau_tb

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) mk/sim.mk
	@test -d "$(SIM_CELLS)" || { echo "sim: no standard cell models in $(SIM_CELLS)"; exit 1; }
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rau_tb \
	  -j $(SIM_THREADS) --threads 1 \
	  -Mdir $(SIM_DIR)/obj -o Vrau_tb \
	  $(SIM_RTL) $(SIM_KIT) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_BIN)

# One run, printed as it goes.
sim: $(SIM_BIN)
	@test -n "$(RUN)" || { echo "usage: make sim RUN=<$(SIM_RUNS)>"; exit 1; }
	$(SIM_BIN) +test=$(RUN) $(PLUSARGS) +period_ns=$(SIM_PERIOD)

# Every run. A failure listed in tb/pending is reported but does not fail the target, and a
# listed run that passes does, so that its row is removed. The simulator's own closing
# report lines start with "- " and are skipped.
test: $(SIM_BIN)
	@passed=0; failed=0; unlisted=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	    if grep -q "^rau_top:bench:test=$$run " tb/pending 2>/dev/null; then \
	      verdict="PASS (still pending)"; unlisted=$$((unlisted + 1)); \
	    fi; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	    if grep -q "^rau_top:bench:test=$$run " tb/pending 2>/dev/null; then \
	      verdict="FAIL (pending)"; \
	    else \
	      unlisted=$$((unlisted + 1)); \
	    fi; \
	  fi; \
	  printf "%-14s %-20s %5.1f s  %s\n" $$run "$$verdict" $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$unlisted -eq 0

.PHONY: sim sim-build test
