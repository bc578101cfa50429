# tools
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
LAYOUT_FLAGS ?= -no_init -no_splash -exit
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# options of the layout tool's own that the flow's scripts take from these
# variables: the clock tree builder may copy clock gates beside their
# registers, and the ECO's setup repair resizes cells without moving them
export CLOCK_TREE_TOOL_ARGS ?= -clone_clock_gates
export ECO_SETUP_TOOL_ARGS ?= -skip_cell_moves

# inputs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
KIT_SLOW_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIBS := $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
DESIGN_CLOCKS := core_clk host_clk cam_clk0 cam_clk1 cam_clk2 cam_clk3

# synthesis
SYNTH_DIR := build/synth
SYNTH_INPUTS := $(RTL_FILES) constraints/spu_func.sdc tools/synth.tcl $(SYNTH_DIR)/period.txt

# the core period that synthesis builds to (CORE_PERIOD_NS of flow/flow.mk),
# which the constraints read; the file changes only when the period does
$(SYNTH_DIR)/period.txt: FORCE
	@mkdir -p $(@D)
	@echo 'CORE_PERIOD_NS=$(CORE_PERIOD_NS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/spu.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR) && rm -rf $(SYNTH_DIR)/stages && \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) default flat $(RTL_FILES) \
	  2> $(SYNTH_DIR)/synth.log || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(SYNTH_DIR)/spu.v

# cells by unit, from a second run that keeps the unit modules
$(SYNTH_DIR)/units/cells.rpt: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/units && \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/units/run.json tools/synth.tcl $(SYNTH_DIR)/units default units $(RTL_FILES) \
	  2> $(SYNTH_DIR)/units/synth.log || { tail -n 40 $(SYNTH_DIR)/units/synth.log; exit 1; }

synth-units: $(SYNTH_DIR)/units/cells.rpt

# cell count against ROW_WINDOWS, for sizing only
ROW_WINDOWS_SWEEP ?= 8 12 16 20 24

synth-sizes: $(SYNTH_INPUTS)
	for windows in $(ROW_WINDOWS_SWEEP); do \
	  mkdir -p $(SYNTH_DIR)/size/$$windows && \
	  $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/size/$$windows/run.json tools/synth.tcl $(SYNTH_DIR)/size/$$windows $$windows count \
	    $(RTL_FILES) 2> $(SYNTH_DIR)/size/$$windows/synth.log || { tail -n 40 $(SYNTH_DIR)/size/$$windows/synth.log; exit 1; }; \
	done && \
	python3 tools/sizes.py --target 37000 $(SYNTH_DIR)/size $(ROW_WINDOWS_SWEEP) | tee $(SYNTH_DIR)/size/sizes.txt

# equivalence
# the checker refuses paths through a link and inputs in its own folder, so
# each job runs in the real build folder with its inputs one level below
EQUIVALENCE_WALL ?= 3600
LAYOUT_NETLIST ?= build/flow/3_place.v
EQUIVALENCE_ARGS = $(foreach lib,$(KIT_SLOW_LIB) $(KIT_SRAM_LIBS),--liberty $(lib)) \
                   $(foreach clock,$(DESIGN_CLOCKS),--clock $(clock)) --wall $(EQUIVALENCE_WALL)

equivalence: $(SYNTH_DIR)/spu.v
	job=$$(cd $(SYNTH_DIR) && pwd -P)/equivalence && \
	rm -rf $$job && mkdir -p $$job/in && \
	cp $(SYNTH_DIR)/spu.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $$job/in/ && \
	cp -r $(SYNTH_DIR)/stages $$job/in/ && \
	python3 tools/eqcheck/job.py -o $$job/job.yaml --reference in/reference.v --netlist in/spu.v \
	  --hints in/stages $(EQUIVALENCE_ARGS) && \
	cd $$job && $(EQUIVALENCE_TOOL) --config job.yaml

# the layout netlist has stitched chains, so scan_en is held low and the scan
# outputs are taken off both designs
equivalence-layout: $(LAYOUT_NETLIST) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR) && \
	job=$$(cd $(SYNTH_DIR) && pwd -P)/equivalence_layout && \
	rm -rf $$job && mkdir -p $$job/in && \
	$(SYNTH_TOOL) ref --top spu --lib $(KIT_SLOW_LIB) $(foreach lib,$(KIT_SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $$job/in/reference.v $(RTL_FILES) 2> $$job/reference.log && \
	python3 tools/eqcheck/strip_ports.py scan_out < $(LAYOUT_NETLIST) > $$job/in/netlist.v && \
	python3 tools/eqcheck/job.py -o $$job/job.yaml --reference in/reference.v --netlist in/netlist.v \
	  --constant scan_en=0 $(EQUIVALENCE_ARGS) && \
	cd $$job && $(EQUIVALENCE_TOOL) --config job.yaml

# the last netlist of the flow
eqcheck: equivalence-layout

.PHONY: synth synth-units synth-sizes equivalence eqcheck equivalence-layout

# four-state check: no control output is unknown once the resets have acted
reset-x:
	bash tools/reset_x.sh . build/reset_x/good

# the same check on a copy of the RTL whose register acknowledge has lost its reset must fail
reset-x-negative:
	rm -rf build/reset_x/bad && mkdir -p build/reset_x/bad && cp -r rtl build/reset_x/bad/
	patch -s -d build/reset_x/bad -p1 < tests/cases/reset_x_unreset_ack.patch
	! bash tools/reset_x.sh build/reset_x/bad build/reset_x/bad/run

.PHONY: reset-x reset-x-negative

# scan shift through every chain of a gate-level netlist: the chains are traced
# in the netlist's structure, then shifted in the simulator
SCAN_NETLIST ?= $(BUILD)/flow/6_final.v

scan-shift: $(SCAN_NETLIST)
	rm -rf $(BUILD)/scan/good && mkdir -p $(BUILD)/scan/good && \
	python3 flow/scan_chains.py $(SCAN_NETLIST) --include $(BUILD)/scan/good/scan_chains.svh && \
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(BUILD)/scan/good

# the same netlist with the middle flip-flop of chain 3 cut off its chain: both
# the trace and the shift must fail
scan-shift-negative: $(SCAN_NETLIST)
	rm -rf $(BUILD)/scan/cut && mkdir -p $(BUILD)/scan/cut && \
	python3 flow/scan_chains.py $(SCAN_NETLIST) --include $(BUILD)/scan/cut/scan_chains.svh \
	  --cut 3 --out $(BUILD)/scan/cut/spu_cut.v && \
	! python3 flow/scan_chains.py $(BUILD)/scan/cut/spu_cut.v && \
	! bash tools/scan_shift.sh $(BUILD)/scan/cut/spu_cut.v $(BUILD)/scan/cut

.PHONY: scan-shift scan-shift-negative
