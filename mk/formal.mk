# FORMAL PROOF OF THE CORE CLOCK SWITCH
# make formal proves the glitch-free mux and the CLKSTAT synchronizers with
# metastable first stages, and the power-up detection that resets them.
# make formal-bad runs the safety proof without the interlock, the safety
# proof with a free rate select (anysafety) without the rate guard, and the
# detection proof with the power-up reset formed from crst_n or rrst_n; each
# must fail.
FORMAL_BUILD := $(BUILD)/formal
FORMAL_ROOT := $(CURDIR)/$(FORMAL_BUILD)
# anyselect lets the rate register change at any time, even in the middle
# of a switch. detect proves that only a power-up overlap of the resets
# resets the switch, which the other tasks take as given.
FORMAL_TASKS := safety progress reach anyselect detect
FORMAL_RTL := rtl/top/rau_clocks.sv rtl/top/rau_clk_switch.sv rtl/lib/rau_icg.sv \
  rtl/lib/rau_clkor2.sv rtl/lib/rau_clkmux2.sv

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

FORMAL_BAD := $(FORMAL_BUILD)/bad

# Each case names its patch, its task and the properties that may give the
# first counterexample.
SWITCH_SAFETY := enables_exclusive,gates_exclusive,gates_apart,pulse_width
FORMAL_BAD_CASES := clk_switch_no_interlock:safety:$(SWITCH_SAFETY) \
  clk_switch_no_rate_guard:anysafety:$(SWITCH_SAFETY) \
  clk_switch_or_power_up:detect:power_up_once

formal-bad: $(foreach case,$(FORMAL_BAD_CASES),tests/cases/$(firstword $(subst :, ,$(case))).patch)
	$(formal_check_sby)
	@for case in $(FORMAL_BAD_CASES); do \
	  patch=$${case%%:*}; rest=$${case#*:}; task=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr , '|'); bad=$(FORMAL_BAD)/$$patch; \
	  rm -rf $$bad; mkdir -p $$bad/tests; \
	  cp --parents $(FORMAL_RTL) $$bad/; \
	  cp -r tests/formal $$bad/tests/; \
	  patch -p1 --fuzz=0 -d $$bad < tests/cases/$$patch.patch > /dev/null \
	    || { echo "formal-bad: $$patch does not apply to the RTL"; exit 1; }; \
	  (cd $$bad/tests/formal && sby -f -d $(FORMAL_ROOT)/bad/$$patch/$$task rau_clocks.sby $$task) > $$bad/$$task.log 2>&1; \
	  grep -q "DONE (FAIL" $$bad/$$task.log || { echo "formal-bad: $$patch did not fail"; exit 1; }; \
	  grep -qE "failed assertion rau_clocks_formal\.($$expect) " $$bad/$$task.log \
	    || { echo "formal-bad: $$patch failed on another property"; grep "failed assertion" $$bad/$$task.log; exit 1; }; \
	  grep "failed assertion" $$bad/$$task.log; \
	  echo "formal-bad: $$patch failed as planted"; \
	done

.PHONY: formal formal-bad $(addprefix formal-,$(FORMAL_TASKS))
