# worst paths by class on the final layout, with the sign-off run's parasitics
TIMING_CLASSES_DIR ?= $(FLOW_BUILD)/timing_classes
TIMING_CLASSES_SPEF_DIR ?= $(BUILD)/signoff/spu/parasitics
TIMING_CLASSES_PATHS ?= 3
# the grade's core period, handed to the sessions alone so that the layout's
# own settings stay as they are
TIMING_CLASSES_PERIOD_NS ?= $(CORE_PERIOD_NS)
# The open timer, which the sign-off command runs too: the layout tool takes
# another reference register for the port budgets and read port paths up to
# 0.24 ns apart from sign-off's.
TIMING_CLASSES_TOOL ?= openroad -no_init -no_splash -exit
TIMING_CLASSES_SESSIONS = func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95
TIMING_CLASSES_INPUTS = $(FLOW_FINAL_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) \
  $(FLOW_DIR)/timing_classes.tcl

# mode, corner, role (slow or fast), constraints, report, and settings that
# override the others
define timing_classes
	CORE_PERIOD_NS=$(TIMING_CLASSES_PERIOD_NS) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_ROLE=$(3) TIMING_SDC=$(4) TIMING_REPORT=$(5) \
	  TIMING_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib $(SRAM_LIBS)" \
	  TIMING_SPEF=$(TIMING_CLASSES_SPEF_DIR)/$(2).spef TIMING_DEF=$(FLOW_FINAL_DEF) TIMING_PATH_COUNT=$(TIMING_CLASSES_PATHS) \
	  MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(6) $(TIMING_CLASSES_TOOL) $(FLOW_DIR)/timing_classes.tcl > $(basename $(5)).log 2>&1
endef

timing-classes: $(TIMING_CLASSES_INPUTS)
	rm -rf $(TIMING_CLASSES_DIR) && mkdir -p $(TIMING_CLASSES_DIR) || exit 1
	status=0
	failed() { tail -n 20 $(TIMING_CLASSES_DIR)/$$1.log; status=1; }
	$(call timing_classes,func,ss_100C_1v60,slow,$(FUNC_SDC),$(TIMING_CLASSES_DIR)/func_ss_100C_1v60.rst) \
	  || failed func_ss_100C_1v60
	$(call timing_classes,func,ff_n40C_1v95,fast,$(FUNC_SDC),$(TIMING_CLASSES_DIR)/func_ff_n40C_1v95.rst) \
	  || failed func_ff_n40C_1v95
	$(call timing_classes,shift,ss_100C_1v60,slow,$(SHIFT_SDC),$(TIMING_CLASSES_DIR)/shift_ss_100C_1v60.rst) \
	  || failed shift_ss_100C_1v60
	$(call timing_classes,shift,ff_n40C_1v95,fast,$(SHIFT_SDC),$(TIMING_CLASSES_DIR)/shift_ff_n40C_1v95.rst) \
	  || failed shift_ff_n40C_1v95
	[ $$status -eq 0 ] || exit 1
	TIMING_SUMMARY=$(TIMING_CLASSES_DIR)/summary.rst TIMING_DEF=$(FLOW_FINAL_DEF) \
	  TIMING_SESSIONS="$(foreach session,$(TIMING_CLASSES_SESSIONS),$(TIMING_CLASSES_DIR)/$(session).tsv)" \
	  tclsh $(FLOW_DIR)/timing_classes.tcl || exit 1
	cat $(TIMING_CLASSES_DIR)/summary.rst

# Each case must make the slow functional session fail, and for the reason
# that it names.
TIMING_CLASSES_CASE = $(call timing_classes,func,ss_100C_1v60,slow,$(FUNC_SDC),$(TIMING_CLASSES_DIR)/negative.rst,$(1))

timing-classes-negative: $(TIMING_CLASSES_INPUTS)
	mkdir -p $(TIMING_CLASSES_DIR) || exit 1
	status=0
	expect() {
	  if [ $$1 -eq 0 ]; then echo "$$2: passed, but must fail"; status=1
	  elif ! grep -qF "$$3" $(TIMING_CLASSES_DIR)/negative.log; then echo "$$2: failed, but not with '$$3'"; status=1
	  else echo "$$2: fails as expected ($$3)"; fi
	}
	$(call TIMING_CLASSES_CASE,CAPTURE_REGISTERS='u_accumulator.capture_none*')
	expect $$? "capture pattern without a match" "CAPTURE_REGISTERS pattern u_accumulator.capture_none* matches no register"
	$(call TIMING_CLASSES_CASE,RESULT_REGISTERS=clkbuf_0_core_clk)
	expect $$? "result registers without paths" "class accumulator result has no setup path"
	$(call TIMING_CLASSES_CASE,RESULT_REGISTERS='u_accumulator.previous_valid*')
	expect $$? "result registers without a loop" "class accumulator loop has no setup path"
	$(call TIMING_CLASSES_CASE,TIMING_SPEF=$(TIMING_CLASSES_DIR)/none.spef)
	expect $$? "missing parasitics" "missing file $(TIMING_CLASSES_DIR)/none.spef"
	exit $$status

.PHONY: timing-classes timing-classes-negative
