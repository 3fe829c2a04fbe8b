# FORMAL PROOF OF THE CORE CLOCK SWITCH
# make formal proves the glitch-free mux and the CLKSTAT synchronizers with
# metastable first stages. make formal-bad runs the safety proof without the
# interlock, which must fail.
FORMAL_BUILD := $(BUILD)/formal
FORMAL_ROOT := $(CURDIR)/$(FORMAL_BUILD)
FORMAL_TASKS := safety progress reach
FORMAL_RTL := rtl/top/rau_clocks.sv rtl/top/rau_clk_switch.sv rtl/lib/rau_icg.sv \
  rtl/lib/rau_clkor2.sv rtl/lib/rau_clkmux2.sv rtl/lib/rau_rst_sync.sv

formal_check_sby = @command -v sby > /dev/null || { echo "formal: sby is not installed"; exit 1; }

formal: $(addprefix formal-,$(FORMAL_TASKS))
	@echo "formal: $(FORMAL_TASKS) passed"

# sby names the RTL relative to the folder of its file, so it runs there.
$(addprefix formal-,$(FORMAL_TASKS)): formal-%:
	$(formal_check_sby)
	@mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(FORMAL_ROOT)/$* rau_clocks.sby $* > $(FORMAL_ROOT)/$*.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" $(FORMAL_ROOT)/$*.log; exit 1; }
	grep -q "DONE (PASS" $(FORMAL_ROOT)/$*.log
	@grep "Elapsed clock time" $(FORMAL_ROOT)/$*.log

# A rate select that may change at any time, even in the middle of a switch.
# The interlock does not cover this case, so the task fails today and is
# kept out of make formal.
formal-anyselect:
	$(formal_check_sby)
	@mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(FORMAL_ROOT)/anyselect rau_clocks.sby anyselect > $(FORMAL_ROOT)/anyselect.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" $(FORMAL_ROOT)/anyselect.log; exit 1; }

FORMAL_BAD := $(FORMAL_BUILD)/bad

formal-bad: tests/cases/clk_switch_no_interlock.patch
	$(formal_check_sby)
	rm -rf $(FORMAL_BAD)
	@mkdir -p $(FORMAL_BAD)/tests
	cp --parents $(FORMAL_RTL) $(FORMAL_BAD)/
	cp -r tests/formal $(FORMAL_BAD)/tests/
	patch -p1 --fuzz=0 -d $(FORMAL_BAD) < tests/cases/clk_switch_no_interlock.patch
	! (cd $(FORMAL_BAD)/tests/formal && sby -f -d $(FORMAL_ROOT)/bad/safety rau_clocks.sby safety) \
	  > $(FORMAL_BAD)/safety.log 2>&1
	grep -q "DONE (FAIL" $(FORMAL_BAD)/safety.log
	# Any of the switch's safety properties may give the first counterexample.
	grep -qE "failed assertion rau_clocks_formal\.(enables_exclusive|gates_exclusive|gates_apart|pulse_width)" $(FORMAL_BAD)/safety.log
	@grep "failed assertion" $(FORMAL_BAD)/safety.log
	@echo "formal-bad: the bad case failed as planted"

.PHONY: formal formal-anyselect formal-bad $(addprefix formal-,$(FORMAL_TASKS))
