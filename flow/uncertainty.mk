# clock uncertainty at the memories' clock pins, in both modes, on the
# synthesized netlist (flow/check_uncertainty.tcl); the specification's 0.4 ns
# for setup and 0.05 ns for hold
UNCERTAINTY_BUILD := $(BUILD)/uncertainty
UNCERTAINTY_TOOL ?= sta -no_init -no_splash -exit
UNCERTAINTY_LEAST := UNCERTAINTY_SETUP_NS=0.4 UNCERTAINTY_HOLD_NS=0.05

# netlist, constraints, mode, folder
define check_uncertainty
	UNCERTAINTY_NETLIST=$(1) UNCERTAINTY_SDC=$(2) UNCERTAINTY_MODE=$(3) UNCERTAINTY_DIR=$(4) \
	  UNCERTAINTY_LIBS="$(SLOW_LIBS)" $(UNCERTAINTY_LEAST) $(UNCERTAINTY_TOOL) $(FLOW_DIR)/check_uncertainty.tcl \
	  > $(4)/$(3).rpt 2>&1
endef

check-uncertainty: | $(SRAM_LIBS)
	rm -rf $(UNCERTAINTY_BUILD)/design && mkdir -p $(UNCERTAINTY_BUILD)/design
	test -s $(NETLIST) || { echo "FAIL $(NETLIST) is missing"; exit 1; }
	status=0
	$(call check_uncertainty,$(NETLIST),$(FUNC_SDC),func,$(UNCERTAINTY_BUILD)/design) || status=1
	grep -v '^ok ' $(UNCERTAINTY_BUILD)/design/func.rpt
	$(call check_uncertainty,$(NETLIST),$(SHIFT_SDC),shift,$(UNCERTAINTY_BUILD)/design) || status=1
	grep -v '^ok ' $(UNCERTAINTY_BUILD)/design/shift.rpt
	exit $$status

# Each mode's constraints without the setup uncertainty at the memories' clock
# pins (the edit checked to hit exactly one line) must fail at every setup
# check there and at no hold check.
check-uncertainty-negative: | $(SRAM_LIBS)
	rm -rf $(UNCERTAINTY_BUILD)/negative && mkdir -p $(UNCERTAINTY_BUILD)/negative
	test -s $(NETLIST) || { echo "FAIL $(NETLIST) is missing"; exit 1; }
	for mode in func shift; do
	  sdc=constraints/spu_$$mode.sdc
	  cut=$(UNCERTAINTY_BUILD)/negative/$$mode.sdc
	  test "$$(grep -c '^set_clock_uncertainty -setup $$setup_uncertainty $$memory_clock_pins$$' $$sdc)" = 1 || exit 1
	  grep -v '^set_clock_uncertainty -setup $$setup_uncertainty $$memory_clock_pins$$' $$sdc > $$cut
	  ! $(call check_uncertainty,$(NETLIST),$$cut,$$mode,$(UNCERTAINTY_BUILD)/negative) || exit 1
	  report=$(UNCERTAINTY_BUILD)/negative/$$mode.rpt
	  pins=$$(grep -c '^FAIL .* setup against .*: uncertainty 0.000 ns' $$report)
	  test "$$pins" -gt 0 && test "$$(grep -c '^ok .* setup against ' $$report)" = 0 && \
	    test "$$(grep -c '^FAIL .* hold against ' $$report)" = 0 && \
	    test "$$(grep -c '^ok .* hold against ' $$report)" = "$$pins" || { cat $$report; exit 1; }
	  echo "$$mode: fails at $$pins setup checks without the pins' setup uncertainty"
	done

.PHONY: check-uncertainty check-uncertainty-negative
