# LINE AND BRANCH COVERAGE

COV_DIR        ?= $(BUILD)/coverage
COV_THREADS    ?= 4
COV_BUILD_JOBS ?= 2
COV_BAR        ?= 90
COV_TIMEOUT    ?= 300

# The two benches build side by side. The C++ is compiled without optimisation because the main
# bench's sequence is one coroutine that takes three minutes at -Os and half a minute at -O0,
# while the runs lose only about a minute over all.
COV_FLAGS := --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
             --timescale 1ns/1ps -j $(COV_BUILD_JOBS) --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

# Same files and order as the directed bench's registration in signoff/rau_top.toml
COV_DIRECTED_TB := model/rau_model_pkg.sv \
                   tb/directed/rau_tb_directed_pkg.sv \
                   tb/directed/rau_tb_directed_lane.sv \
                   tb/directed/rau_tb_directed_hairpin.sv \
                   tb/directed/rau_tb_directed_egress.sv \
                   tb/directed/rau_tb_directed.sv
COV_DIRECTED_RUNS := saturation filter lanes classes overflow stray_words

COV_MAIN_BIN     := $(COV_DIR)/main/Vrau_tb
COV_DIRECTED_BIN := $(COV_DIR)/directed/Vrau_tb_directed

# BENCH BUILDS
coverage-tools:
	@command -v verilator > /dev/null || { echo "coverage: verilator is missing"; exit 1; }
	@command -v timeout > /dev/null || { echo "coverage: timeout (coreutils) is missing"; exit 1; }
	@command -v python3 > /dev/null || { echo "coverage: python3 is missing"; exit 1; }
	@test -d "$(SIM_CELLS)" || { echo "coverage: no standard cell models in $(SIM_CELLS)"; exit 1; }

$(COV_MAIN_BIN): $(SIM_RTL) $(SIM_TB) mk/sim.mk mk/coverage.mk | coverage-tools
	@mkdir -p $(COV_DIR)/main
	verilator $(COV_FLAGS) --top-module rau_tb -Mdir $(COV_DIR)/main -o Vrau_tb \
	  $(SIM_RTL) $(SIM_KIT) $(SIM_TB) > $(COV_DIR)/main/build.log 2>&1 \
	  || { tail -40 $(COV_DIR)/main/build.log; exit 1; }

$(COV_DIRECTED_BIN): $(SIM_RTL) $(COV_DIRECTED_TB) mk/sim.mk mk/coverage.mk | coverage-tools
	@mkdir -p $(COV_DIR)/directed
	verilator $(COV_FLAGS) --top-module rau_tb_directed -Mdir $(COV_DIR)/directed -o Vrau_tb_directed \
	  $(SIM_RTL) $(SIM_KIT) $(COV_DIRECTED_TB) > $(COV_DIR)/directed/build.log 2>&1 \
	  || { tail -40 $(COV_DIR)/directed/build.log; exit 1; }

coverage-build: | coverage-tools
	@$(MAKE) --no-print-directory -j 2 $(COV_MAIN_BIN) $(COV_DIRECTED_BIN)

# RUNS
# One line per run: name, binary, plusargs. Runs go four at a time, the longest (saturation)
# first. Old data files are deleted first so that a crashed run cannot leave one behind.
coverage-runs: coverage-build
	@mkdir -p $(COV_DIR)/runs
	@rm -f $(COV_DIR)/runs/*.dat $(COV_DIR)/runs/*.log $(COV_DIR)/runs/*.verdict
	@( for run in $(COV_DIRECTED_RUNS); do echo "directed-$$run $(COV_DIRECTED_BIN) +test=$$run"; done; \
	   for run in $(SIM_RUNS); do echo "main-$$run $(COV_MAIN_BIN) +test=$$run"; done ) \
	| xargs -P $(COV_THREADS) -L 1 sh -c ' \
	    log=$(COV_DIR)/runs/$$0.log; \
	    timeout $(COV_TIMEOUT) $$1 $$2 +period_ns=$(SIM_PERIOD) +verilator+coverage+file+$(COV_DIR)/runs/$$0.dat > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	       && [ -s $(COV_DIR)/runs/$$0.dat ]; then verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
	    echo "$$verdict" > $(COV_DIR)/runs/$$0.verdict; \
	    printf "%-24s %s\n" $$0 "$$verdict"'
	@test $$(ls $(COV_DIR)/runs/*.verdict | wc -l) -eq $(words $(SIM_RUNS) $(COV_DIRECTED_RUNS)) \
	  || { echo "coverage: a run left no verdict"; exit 1; }
	@! grep -l FAIL $(COV_DIR)/runs/*.verdict || { echo "coverage: the runs above failed"; exit 1; }

# REPORT
coverage-report: coverage-runs
	python3 scripts/coverage.py --bar $(COV_BAR) --report $(COV_DIR)/coverage.txt \
	  --uncovered $(COV_DIR)/uncovered.txt $(COV_DIR)/runs/*.dat

# PLANTED INPUTS
# The latency run alone must fall under the bar, and a data file with a broken line must stop
# the script rather than be judged.
coverage-bad: coverage-runs
	@mkdir -p $(COV_DIR)/bad
	@runs=$$(sed -e 's/#.*//' -e '/^ *$$/d' -e 's|.*|$(COV_DIR)/runs/&.dat|' tests/cases/coverage_latency_only.txt); \
	python3 scripts/coverage.py --bar $(COV_BAR) $$runs > $(COV_DIR)/bad/latency_only.log 2>&1; \
	test $$? -eq 1 && grep -q "^coverage: FAIL branch coverage" $(COV_DIR)/bad/latency_only.log \
	  || { cat $(COV_DIR)/bad/latency_only.log; echo "coverage-bad: the latency run alone was not failed"; exit 1; }
	@python3 scripts/coverage.py --bar $(COV_BAR) tests/cases/coverage_unparsed.dat > $(COV_DIR)/bad/unparsed.log 2>&1; \
	test $$? -eq 2 && grep -q "^coverage: FAIL, cannot judge: .*unparsed line" $(COV_DIR)/bad/unparsed.log \
	  || { cat $(COV_DIR)/bad/unparsed.log; echo "coverage-bad: the broken data file was judged"; exit 1; }
	@echo "coverage-bad: $$(grep '^coverage: FAIL branch' $(COV_DIR)/bad/latency_only.log)"
	@echo "coverage-bad: $$(cat $(COV_DIR)/bad/unparsed.log)"

coverage: coverage-report coverage-bad

.PHONY: coverage coverage-report coverage-bad coverage-runs coverage-build coverage-tools
