# tools, normally set by the tools include
LAYOUT_TOOL ?= openroad
LAYOUT_FLAGS ?= -no_init -no_splash -exit
PICTURE_TOOL ?= openroad -no_init -no_splash -exit
THREADS ?= 4

export DESIGN = spu
# the core clock's period that the layout is built to: the 100 MHz grade, which
# the 75 MHz grade's sign-off takes as it is (specification, section Speed
# grades)
export CORE_PERIOD_NS ?= 10.0
export FLOW_DIR = flow
export FLOW_BUILD ?= build/flow
export NETLIST ?= build/synth/spu.v
export FUNC_SDC ?= constraints/spu_func.sdc
export SHIFT_SDC ?= constraints/spu_shift.sdc
# more than four threads never run here
export FLOW_THREADS := $(shell t=$(THREADS); [ $$t -gt 4 ] && t=4; echo $$t)
FLOW_PLACED_DEF = $(FLOW_BUILD)/3_place.def
FLOW_FINAL_DEF = $(FLOW_BUILD)/6_final.def

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/lib/$(name)_TT_1p8V_25C.lib)
export SLOW_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# floorplan
# The outline is fixed at the chip top's figures, which give 45% starting
# utilisation at an aspect of about 1.4.
export DIE_AREA = 0 0 2935.26 2105.28
export CORE_AREA = 10.12 10.88 2925.14 2094.40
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

# clock tree
export SKEW_SCHEDULE ?= $(FLOW_BUILD)/skew_schedule.txt
export CAPTURE_REGISTERS = u_accumulator.capture_sum* u_accumulator.capture_minmax*
export RESULT_REGISTERS = u_accumulator.write_* u_accumulator.previous_* u_accumulator.older_*
export CLOCK_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
# strong clock gates, which drive their registers without a buffer under them
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_FANOUT = 12
# options of a particular layout tool, set by its make include (none for the
# open tool)
export CLOCK_TREE_TOOL_ARGS ?=
export ECO_SETUP_TOOL_ARGS ?=
# The strongest inverter alone: with clkinv_8 too, the tree builder padded
# the nearer branches with chains of weak inverters that drive one load each,
# and routing slowed those most, so they set the insertion (runs/closure.rst).
export CLOCK_TREE_BUFFERS = sky130_fd_sc_hd__clkinv_16
export CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s25_1
export CLOCK_STEP_CELL = sky130_fd_sc_hd__clkbuf_2
export CLOCK_GROUP_TOLERANCE_PS = 80
export SETUP_MARGIN = 0.1
export HOLD_MARGIN = 0.05
export HOLD_BUFFER_PERCENT = 8
export ECO_SCHEDULE_ROUNDS = 4
export ECO_HOLD_MARGIN = 0.1
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4
# trim cells of the schedule, from the fastest to the slowest
export CLOCK_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
export ECO_TRIM_THRESHOLD_PS = 120
export ECO_RETAP_DISTANCE = 200
# insertion trim: the latest late arrival at ss on the flow's extraction that
# a branch of the core tree may keep (sign-off's extraction reads about 4%
# later, against the 3.5 ns limit), the least and most that a move takes off
# beyond a branch's excess, how far from a branch a net may be, how much a
# net slows for each micron of wire to a branch that it takes, and the rounds
export CLOCK_INSERTION_TARGET_NS = 3.3
export ECO_INSERTION_MARGIN_PS = 20
export ECO_INSERTION_WINDOW_PS = 250
export ECO_INSERTION_REACH_UM = 200
export ECO_INSERTION_LOAD_PS_PER_UM = 0.2
export ECO_INSERTION_ROUNDS = 3

# pins, at the chip top's positions (flow/pins.txt, written by make pin-table)
export PIN_TABLE = $(FLOW_DIR)/pins.txt

FLOOR_INPUTS = $(NETLIST) $(FUNC_SDC) $(SRAM_LIBS) $(PIN_TABLE) \
  $(addprefix $(FLOW_DIR)/,setup.tcl floorplan.tcl macros.tcl pins.tcl scan_swap.tcl power_grid.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FUNC_SDC) $(SRAM_LIBS) $(PIN_TABLE) \
  $(addprefix $(FLOW_DIR)/,setup.tcl place.tcl pins.tcl scan_stitch.tcl)
FLOW_SETTINGS = CORE_PERIOD_NS DIE_AREA CORE_AREA CORE_UTILIZATION CORE_ASPECT MACRO_CHANNEL MACRO_SPACING MACRO_HALO \
  MACRO_TOP_GRID MACRO_TOP_OFFSET PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS CLOCK_LAYERS \
  TAP_CELL TAP_DISTANCE POWER_NET GROUND_NET SCAN_CHAINS LOCKUP_CELL SCAN_ENABLE_BUFFER \
  SCAN_ENABLE_FANOUT PLACE_DENSITY DONT_USE

.PHONY: floorplan place picture picture-routed check-floorplan check-floorplan-negative pin-table check-pins check-pins-negative FORCE \
  cts route eco finish layout clock-report clock-report-signoff hold-share clock-report-negative hold-share-negative

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
# Files that a stage writes beside its database: the recipe only checks them,
# so that make looks at them again after the stage has run, and a target made
# from them in the same call sees their new dates.
$(FLOW_PLACED_DEF) $(FLOW_BUILD)/3_place.v: $(FLOW_BUILD)/3_place.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# run-time copies of the memory views
# The memories' Liberty sets a 0.04 ns limit on input slew that no cell of the kit
# meets, so the copy drops it and the constraints set the limit instead.
$(FLOW_BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# A stage runs again only when the content of its inputs or settings changes.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(foreach name,$(or $(SETTINGS_$*),$(FLOW_SETTINGS)),echo '$(name)=$($(name))';) sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_2_floorplan = $(FLOOR_INPUTS)
INPUTS_3_place = $(PLACE_INPUTS)
SETTINGS_3_place = $(FLOW_SETTINGS) CAPTURE_REGISTERS RESULT_REGISTERS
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

picture-routed: $(FLOW_BUILD)/6_final.odb
	PICTURE_STAGE=6_final MACRO_LEFS="$(ROUTED_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) $(FLOW_DIR)/picture.tcl \
	  > $(FLOW_BUILD)/picture_routed.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/picture_routed.log; exit 1; }

# The pin table is written once from release 1.0's final DEF, which make
# rebuilds at release 1.1's commit (README, section Earlier releases).
PIN_TABLE_DEF ?=
pin-table:
	test -s "$(PIN_TABLE_DEF)"
	python3 $(FLOW_DIR)/pin_table.py $(PIN_TABLE_DEF) "release 1.0's final DEF (layout-16, commit 2302d3d), as make rebuilds it at commit d4f06f0" > $(PIN_TABLE)

# every pin of a layout where the pin table puts it
PIN_CHECK_DEF ?= $(FLOW_FINAL_DEF)
check-pins: $(PIN_CHECK_DEF)
	@mkdir -p $(FLOW_BUILD)
	python3 $(FLOW_DIR)/pin_table.py $(PIN_CHECK_DEF) check | grep -v '^#' > $(FLOW_BUILD)/pins_found.txt
	grep -v '^#' $(PIN_TABLE) | diff - $(FLOW_BUILD)/pins_found.txt

# a DEF with one pin moved must fail
check-pins-negative: $(PIN_CHECK_DEF)
	@mkdir -p $(FLOW_BUILD)
	sed '0,/ ( 400 1524900 ) N/s// ( 400 1525900 ) N/' $(PIN_CHECK_DEF) > $(FLOW_BUILD)/pins_moved.def
	! cmp -s $(PIN_CHECK_DEF) $(FLOW_BUILD)/pins_moved.def
	python3 $(FLOW_DIR)/pin_table.py $(FLOW_BUILD)/pins_moved.def check | grep -v '^#' > $(FLOW_BUILD)/pins_moved.txt
	! grep -v '^#' $(PIN_TABLE) | diff -q - $(FLOW_BUILD)/pins_moved.txt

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

# clock tree, routing and finishing
# These stages read both corners and keep their settings apart, so that a change
# here never reruns the floorplan or the placement.
LATE_SETTINGS = CORE_PERIOD_NS SIGNAL_LAYERS CLOCK_LAYERS CLOCK_GATE_CELL CLOCK_GATE_FANOUT CLOCK_TREE_TOOL_ARGS ECO_SETUP_TOOL_ARGS POWER_NET GROUND_NET DONT_USE CAPTURE_REGISTERS RESULT_REGISTERS \
  CLOCK_ROOT_BUFFER CLOCK_TREE_BUFFERS CLOCK_DELAY_CELL CLOCK_STEP_CELL CLOCK_GROUP_TOLERANCE_PS \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT ECO_SCHEDULE_ROUNDS ECO_HOLD_MARGIN CLOCK_TRIM_CELLS \
  ECO_TRIM_THRESHOLD_PS ECO_RETAP_DISTANCE PORT_BUFFER_CELL EXTRACTION_RULES_SLOW EXTRACTION_RULES_FAST \
  ROUTE_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_GATE_AREA FILL_CELLS
SETTINGS_4_cts = $(LATE_SETTINGS)
SETTINGS_5_route = $(LATE_SETTINGS)
SETTINGS_5_eco = $(LATE_SETTINGS) CLOCK_INSERTION_TARGET_NS ECO_INSERTION_MARGIN_PS ECO_INSERTION_WINDOW_PS ECO_INSERTION_REACH_UM ECO_INSERTION_LOAD_PS_PER_UM ECO_INSERTION_ROUNDS
SETTINGS_6_final = $(LATE_SETTINGS)

# routing
export EXTRACTION_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export EXTRACTION_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ROUTE_LAYER_ADJUSTMENTS = met1:0.45 met2:0.35 met3:0.1 met4:0.1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export ANTENNA_GATE_AREA = 0.06
export ROUTED_MACRO_LEFS = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/lef/$(name).lef)

# finishing
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export KIT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export MACRO_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export LAYER_MAP = $(PLATFORM_DIR)/sky130hd.lyt

# the skew schedule, read from the table in the specification
$(FLOW_BUILD)/skew_schedule.txt: doc/specification.rst
	@mkdir -p $(@D)
	awk '/^Clock tree and skew schedule$$/ { section = 1; next } \
	  section && /^=+( +=+)+ *$$/ { rules++; if (rules == 3) exit; next } \
	  section && rules == 2 && substr($$0, 1, 1) != " " && NF > 0 { \
	    if ($$NF !~ /^-?[0-9]+$$/) { print "skew schedule: no offset in: " $$0 > "/dev/stderr"; failed = 1; exit } \
	    print $$1, $$NF; count++ } \
	  END { if (failed) exit 1; \
	    if (rules < 3 || !count) { print "skew schedule: no table under its heading" > "/dev/stderr"; exit 1 } }' \
	  $< > $@.new && mv $@.new $@

# run-time copies of the memory LEFs
# The memories' LEF gives no antenna figures, so the router would leave their
# inputs unprotected. Each input pin is given a gate area for the antenna check.
$(FLOW_BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk -v area=$(ANTENNA_GATE_AREA) '/^ *PIN / { pin = 1 } pin && /DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA " area " ;"; pin = 0; next } /^ *END / { pin = 0 } { print }' $< > $@

CTS_INPUTS = $(FLOW_BUILD)/3_place.odb $(FUNC_SDC) $(SRAM_LIBS) $(FLOW_BUILD)/skew_schedule.txt \
  $(addprefix $(FLOW_DIR)/,setup.tcl cts.tcl)
ROUTE_INPUTS = $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_cts.def $(FUNC_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) \
  $(addprefix $(FLOW_DIR)/,setup.tcl route.tcl)
ECO_INPUTS = $(FLOW_BUILD)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) $(FLOW_BUILD)/skew_schedule.txt \
  $(addprefix $(FLOW_DIR)/,setup.tcl eco.tcl)
FINISH_INPUTS = $(FLOW_BUILD)/5_eco.odb $(FUNC_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) \
  $(addprefix $(FLOW_DIR)/,setup.tcl finish.tcl)
INPUTS_4_cts = $(CTS_INPUTS)
INPUTS_5_route = $(ROUTE_INPUTS)
INPUTS_5_eco = $(ECO_INPUTS)
INPUTS_6_final = $(FINISH_INPUTS)
$(FLOW_BUILD)/4_cts.inputs: $(CTS_INPUTS)
$(FLOW_BUILD)/5_route.inputs: $(ROUTE_INPUTS)
$(FLOW_BUILD)/5_eco.inputs: $(ECO_INPUTS)
$(FLOW_BUILD)/6_final.inputs: $(FINISH_INPUTS)

define run_stage
	$(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/$(2).tcl > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
finish: $(FLOW_FINAL_DEF) $(FLOW_BUILD)/6_final.gds
layout: cts route eco finish clock-report hold-share

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.inputs
	$(call run_stage,4_cts,cts)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.inputs
	MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(call run_stage,5_route,route)

# The functional session writes 5_eco_func, and the shift session 5_eco.
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.inputs
	ECO_MODE=func ECO_FROM=5_route ECO_TO=5_eco_func MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(call run_stage,5_eco_func,eco)
	ECO_MODE=shift ECO_FROM=5_eco_func ECO_TO=5_eco MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(call run_stage,5_eco,eco)

$(FLOW_BUILD)/4_cts.def: $(FLOW_BUILD)/4_cts.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }
$(FLOW_FINAL_DEF) $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.inputs
	MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(call run_stage,6_final,finish)

# GDS
# The layout is streamed by the open layout viewer from the final DEF, with the
# cells and memories taken from their own GDS. Pin shapes of the top cell are
# copied from the pin datatype (16) to drawing (20), since the chip's wires can
# otherwise stop short of them.
define STREAM_SCRIPT
import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.cell_index() != top.cell_index() and cell.is_empty())]
if missing:
    raise RuntimeError("stream: no layout for " + ", ".join(sorted(set(missing))[:20]))

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print("stream: %d pin shapes copied to datatype 20, %d cells" % (copied, layout.cells()))
layout.write(gds_file)
endef

# The GDS follows the final database directly as well, since a GDS judged
# against the DEF alone was once left from an earlier layout.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_FINAL_DEF)
	$(file >$(FLOW_BUILD)/stream_gds.py,$(STREAM_SCRIPT))
	klayout -zz -rd layer_map=$(LAYER_MAP) -rd def_file=$(FLOW_FINAL_DEF) -rd gds_file=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ROUTED_MACRO_LEFS))" -rd cell_gds="$(KIT_GDS) $(MACRO_GDS)" \
	  -r $(FLOW_BUILD)/stream_gds.py > $(FLOW_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/6_final_gds.log; exit 1; }

# clock and hold measurements on the final layout
export CLOCK_INSERTION_LIMIT_NS = 3.5
export CLOCK_SKEW_LIMIT_NS = 0.6
export CLOCK_GROUP_LIMIT_PS = 150
HOLD_SHARE_LIMIT = 8
HOLD_BUFFER_NAMES = hold*
CLOCK_REPORT_INPUTS = $(FLOW_FINAL_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) \
  $(FLOW_BUILD)/skew_schedule.txt $(FLOW_DIR)/clock_report.tcl

define clock_report
	CLOCK_MODE=$(1) CLOCK_REPORT_SDC=$(2) CLOCK_REPORT_DEF=$(3) CLOCK_REPORT=$(4) SKEW_SCHEDULE=$(5) \
	  MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/clock_report.tcl > $(basename $(4)).log 2>&1
endef

clock-report: $(CLOCK_REPORT_INPUTS)
	status=0
	$(call clock_report,func,$(FUNC_SDC),$(FLOW_FINAL_DEF),$(FLOW_BUILD)/clock_report_func.rst,$(FLOW_BUILD)/skew_schedule.txt) || status=1
	$(call clock_report,shift,$(SHIFT_SDC),$(FLOW_FINAL_DEF),$(FLOW_BUILD)/clock_report_shift.rst,$(FLOW_BUILD)/skew_schedule.txt) || status=1
	cat $(FLOW_BUILD)/clock_report_func.rst $(FLOW_BUILD)/clock_report_shift.rst || status=1
	exit $$status

# the same report on the parasitics that sign-off extracted, whose vias have
# resistance
CLOCK_REPORT_SPEF_DIR ?= $(BUILD)/signoff/spu100/parasitics
clock-report-signoff: $(CLOCK_REPORT_INPUTS)
	status=0
	CLOCK_REPORT_SPEF_DIR=$(CLOCK_REPORT_SPEF_DIR) \
	  $(call clock_report,func,$(FUNC_SDC),$(FLOW_FINAL_DEF),$(FLOW_BUILD)/clock_report_signoff_func.rst,$(FLOW_BUILD)/skew_schedule.txt) || status=1
	CLOCK_REPORT_SPEF_DIR=$(CLOCK_REPORT_SPEF_DIR) \
	  $(call clock_report,shift,$(SHIFT_SDC),$(FLOW_FINAL_DEF),$(FLOW_BUILD)/clock_report_signoff_shift.rst,$(FLOW_BUILD)/skew_schedule.txt) || status=1
	cat $(FLOW_BUILD)/clock_report_signoff_func.rst $(FLOW_BUILD)/clock_report_signoff_shift.rst || status=1
	exit $$status

# the plain schedule table beside the clock report, for the hand-off views
$(FLOW_BUILD)/clock_report_func_schedule.txt: $(CLOCK_REPORT_INPUTS)
	$(MAKE) clock-report

hold-share: $(FLOW_FINAL_DEF)
	python3 $(FLOW_DIR)/hold_share.py --def $(FLOW_FINAL_DEF) --lef $(SC_LEF) $(foreach lef,$(ROUTED_MACRO_LEFS),--lef $(lef)) \
	  --pattern '$(HOLD_BUFFER_NAMES)' --limit $(HOLD_SHARE_LIMIT) | tee $(FLOW_BUILD)/hold_share.txt; exit $${PIPESTATUS[0]}

# Each case must make its check fail, and for the reason that it names.
clock-report-negative: $(CLOCK_REPORT_INPUTS)
	status=0
	for case in tests/cases/clock_*.txt; do
	  expected=$$(sed -n 's/^# expected: //p' $$case)
	  report=$(FLOW_BUILD)/$$(basename $$case .txt).rst
	  grep -v '^#' $$case > $(FLOW_BUILD)/$$(basename $$case)
	  if $(call clock_report,func,$(FUNC_SDC),$(FLOW_FINAL_DEF),$$report,$(FLOW_BUILD)/$$(basename $$case)); then
	    echo "$$case: passed, but must fail"; status=1
	  elif [ -z "$$expected" ] || ! grep -qF "$$expected" $$report; then
	    echo "$$case: failed, but not with '$$expected'"; status=1
	  else echo "$$case: fails as expected ($$expected)"; fi
	done
	exit $$status

hold-share-negative:
	status=0
	for case in tests/cases/hold_*.def; do
	  expected=$$(sed -n 's/^# expected: //p' $$case)
	  if python3 $(FLOW_DIR)/hold_share.py --def $$case --lef $(SC_LEF) --limit $(HOLD_SHARE_LIMIT) > $(FLOW_BUILD)/$$(basename $$case .def).txt 2>&1; then
	    echo "$$case: passed, but must fail"; status=1
	  elif [ -z "$$expected" ] || ! grep -qF "$$expected" $(FLOW_BUILD)/$$(basename $$case .def).txt; then
	    echo "$$case: failed, but not with '$$expected'"; status=1
	  else echo "$$case: fails as expected ($$expected)"; fi
	done
	exit $$status

# hand-off views
# GDS and DEF, an abstract LEF, the netlist with and without supplies, and for
# each corner a Liberty view and a SPEF, each corner in a session of its own,
# with the constraints that they were written under (func and shift, without
# driving cells)
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
EXTRACTION_RULES_ss_100C_1v60 = $(EXTRACTION_RULES_SLOW)
EXTRACTION_RULES_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
EXTRACTION_RULES_ff_n40C_1v95 = $(EXTRACTION_RULES_FAST)
VIEW_RUN = MACRO_LEFS="$(ROUTED_MACRO_LEFS)" VIEW_DIR=$(VIEW_DIR)
# the functional constraints of each grade, as name and core period
VIEW_GRADES = 75mhz:13.333 100mhz:10.0

views: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/clock_report_func_schedule.txt
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR) && \
	cp $(FLOW_BUILD)/6_final.gds $(VIEW_DIR)/spu.gds && cp $(FLOW_FINAL_DEF) $(VIEW_DIR)/spu.def && \
	cp $(FLOW_BUILD)/clock_report_func_schedule.txt $(VIEW_DIR)/spu_schedule.txt && \
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(VIEW_DIR)/block_func.sdc && \
	grep -v '^ *set_driving_cell' $(SHIFT_SDC) > $(VIEW_DIR)/block_shift.sdc && \
	$(VIEW_RUN) VIEW_CORNER=none $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/none.log 2>&1 && \
	for grade in $(VIEW_GRADES); do \
	  set -- $$(echo $$grade | tr : ' '); \
	  CORE_PERIOD_NS=$$2 $(VIEW_RUN) VIEW_CORNER=tt_025C_1v80 VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
	    VIEW_SDC=$(VIEW_DIR)/block_func.sdc VIEW_SDC_OUT=$(VIEW_DIR)/spu_func_$$1.sdc \
	    $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/sdc_func_$$1.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/sdc_func_$$1.log; exit 1; }; \
	done && \
	$(VIEW_RUN) VIEW_CORNER=tt_025C_1v80 VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
	  VIEW_SDC=$(VIEW_DIR)/block_shift.sdc VIEW_SDC_OUT=$(VIEW_DIR)/spu_shift.sdc \
	  $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/sdc_shift.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/sdc_shift.log; exit 1; }; \
	$(foreach corner,$(VIEW_CORNERS),\
	  $(VIEW_RUN) VIEW_CORNER=$(corner) VIEW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" \
	    VIEW_SDC=$(VIEW_DIR)/block_func.sdc VIEW_RULES=$(EXTRACTION_RULES_$(corner)) \
	    $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/views.tcl > $(VIEW_DIR)/$(corner).log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/$(corner).log; exit 1; }; ) \
	rm $(VIEW_DIR)/block_func.sdc $(VIEW_DIR)/block_shift.sdc && \
	grep -h '^views ' $(VIEW_DIR)/*.log && ls -l $(VIEW_DIR)

.PHONY: views

# No register may change between a gated and an ungated clock after placement:
# the final layout's clock pins are compared with the placed layout's (after
# an ECO, GATES_COMPARE_ARGS names the cells that it removed and added).
GATES_COMPARE_ARGS ?=
GATES_RUN = MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/clock_gates.tcl

check-clock-gates: $(FLOW_BUILD)/6_final.odb
	GATES_STAGE=3_place GATES_OUT=$(FLOW_BUILD)/gates_3_place.txt $(GATES_RUN) > $(FLOW_BUILD)/gates_3_place.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/gates_3_place.log; exit 1; }
	GATES_STAGE=6_final GATES_OUT=$(FLOW_BUILD)/gates_6_final.txt $(GATES_RUN) > $(FLOW_BUILD)/gates_6_final.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/gates_6_final.log; exit 1; }
	python3 $(FLOW_DIR)/compare_gates.py $(FLOW_BUILD)/gates_3_place.txt $(FLOW_BUILD)/gates_6_final.txt $(GATES_COMPARE_ARGS)

# the final layout with one ungated register moved below a clock gate must fail
check-clock-gates-negative: $(FLOW_BUILD)/6_final.odb
	GATES_STAGE=3_place GATES_OUT=$(FLOW_BUILD)/gates_3_place.txt $(GATES_RUN) > $(FLOW_BUILD)/gates_3_place.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/gates_3_place.log; exit 1; }
	GATES_STAGE=6_final GATES_CASE=tests/cases/clock_gate_moved.tcl GATES_OUT=$(FLOW_BUILD)/gates_moved.txt $(GATES_RUN) \
	  > $(FLOW_BUILD)/gates_moved.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gates_moved.log; exit 1; }
	! python3 $(FLOW_DIR)/compare_gates.py $(FLOW_BUILD)/gates_3_place.txt $(FLOW_BUILD)/gates_moved.txt

.PHONY: check-clock-gates check-clock-gates-negative
