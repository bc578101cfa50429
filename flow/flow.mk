# tools, normally set by the tools include
LAYOUT_TOOL ?= openroad
LAYOUT_FLAGS ?= -no_init -no_splash -exit
PICTURE_TOOL ?= openroad -no_init -no_splash -exit
THREADS ?= 4

export DESIGN = spu
export FLOW_DIR = flow
export FLOW_BUILD ?= build/flow
export NETLIST ?= build/synth/spu.v
export FUNC_SDC ?= constraints/spu_func.sdc
# more than four threads never run here
export FLOW_THREADS := $(shell t=$(THREADS); [ $$t -gt 4 ] && t=4; echo $$t)
FLOW_PLACED_DEF = $(FLOW_BUILD)/3_place.def

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/lib/$(name)_TT_1p8V_25C.lib)
export SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# floorplan
export CORE_UTILIZATION = 45
export CORE_ASPECT = 1.4
export MACRO_CHANNEL = 40
export MACRO_SPACING = 60
export MACRO_HALO = 10
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2
export SIGNAL_LAYERS = met1-met4
export CLOCK_LAYERS = met3-met4
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# power grid
export POWER_NET = vccd1
export GROUND_NET = vssd1

# scan
export SCAN_CHAINS = 8
export LOCKUP_CELL = sky130_fd_sc_hd__dlxtn_1
export SCAN_ENABLE_BUFFER = sky130_fd_sc_hd__buf_8
export SCAN_ENABLE_FANOUT = 24

# placement
export PLACE_DENSITY = 0.55

FLOOR_INPUTS = $(NETLIST) $(FUNC_SDC) $(SRAM_LIBS) \
  $(addprefix $(FLOW_DIR)/,setup.tcl floorplan.tcl macros.tcl pins.tcl scan_swap.tcl power_grid.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FUNC_SDC) $(SRAM_LIBS) \
  $(addprefix $(FLOW_DIR)/,setup.tcl place.tcl pins.tcl scan_stitch.tcl)
FLOW_SETTINGS = CORE_UTILIZATION CORE_ASPECT MACRO_CHANNEL MACRO_SPACING MACRO_HALO \
  MACRO_TOP_GRID MACRO_TOP_OFFSET PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS CLOCK_LAYERS \
  TAP_CELL TAP_DISTANCE POWER_NET GROUND_NET SCAN_CHAINS LOCKUP_CELL SCAN_ENABLE_BUFFER \
  SCAN_ENABLE_FANOUT PLACE_DENSITY DONT_USE

.PHONY: floorplan place picture check-floorplan check-floorplan-negative FORCE

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
$(FLOW_PLACED_DEF) $(FLOW_BUILD)/3_place.v: $(FLOW_BUILD)/3_place.odb

# run-time copies of the memory views
# The memories' Liberty sets a 0.04 ns limit on input slew that no cell of the kit
# meets, so the copy drops it and the constraints set the limit instead.
$(FLOW_BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# A stage runs again only when the content of its inputs or settings changes.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(foreach name,$(FLOW_SETTINGS),echo '$(name)=$($(name))';) sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_2_floorplan = $(FLOOR_INPUTS)
INPUTS_3_place = $(PLACE_INPUTS)
$(FLOW_BUILD)/2_floorplan.inputs: $(FLOOR_INPUTS)
$(FLOW_BUILD)/3_place.inputs: $(PLACE_INPUTS)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.inputs
	$(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/floorplan.tcl > $(FLOW_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/2_floorplan.log; exit 1; }

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.inputs
	$(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/place.tcl > $(FLOW_BUILD)/3_place.log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/3_place.log; exit 1; }

# pictures with the open tool, which reads the DEF
picture: $(FLOW_BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/picture.log; exit 1; }

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/check_floorplan.tcl

# Every case must fail, and for the reason that it names.
check-floorplan-negative: $(FLOW_BUILD)/3_place.odb
	@status=0; for case in tests/cases/floorplan_*.tcl; do \
	  expected=$$(sed -n 's/^set expected_failure {\(.*\)}$$/\1/p' $$case); \
	  FLOORPLAN_CASE=$$case $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/check_floorplan.tcl > $(FLOW_BUILD)/$$(basename $$case .tcl).log 2>&1; \
	  result=$$?; \
	  if [ -z "$$expected" ]; then echo "$$case: no expected_failure"; status=1; \
	  elif [ $$result -ne 1 ]; then echo "$$case: exit $$result, not 1"; status=1; \
	  elif ! grep -qF "FAIL $$expected" $(FLOW_BUILD)/$$(basename $$case .tcl).log; then \
	    echo "$$case: failed, but not with 'FAIL $$expected'"; status=1; \
	  else echo "$$case: fails as expected ($$expected)"; fi; \
	done; exit $$status
