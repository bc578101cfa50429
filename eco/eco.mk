# release 1.1: a functional ECO on the routed layout of release 1.0
# The released RTL, flow and layout stay as they are. The patch is applied to a
# copy of the sources, and the ECO stages start from release 1.0's final
# database.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCH := eco/release-1.1.patch
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SIGNOFF_CONFIG := signoff/spu_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))"))
ECO_SOURCES := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh) design.json

# patched copy of the RTL, model and testbench, with a design file that names it
$(ECO_DESIGN): $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model tb design.json $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c "import json,sys; d=json.load(open('$(ECO_SRC)/design.json')); p=lambda f: '$(ECO_SRC)/'+f; \
	  d['files']=[p(f) for f in d['files']]; d['inc']=[p(f) for f in d['inc']]; \
	  d['bench']['files']=[p(f) for f in d['bench']['files']]; d['bench']['inc']=[p(f) for f in d['bench']['inc']]; \
	  json.dump(d, open('$@', 'w'), indent=2)"

eco-sources: $(ECO_DESIGN)

# the checks of the patched sources that CI runs: the bench, its mutants and
# coverage
eco-tests: $(ECO_DESIGN) | $(BUILD)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 12 --out $(BUILD)/signoff/eco_sources

# the layout of release 1.0, as make rebuilds it, against its recorded checksums
check-release-1.0: $(FLOW_FINAL_DEF) $(FLOW_BUILD)/6_final.gds
	python3 $(FLOW_DIR)/layout_digest.py $(FLOW_FINAL_DEF) $(FLOW_BUILD)/6_final.gds --expect eco/release-1.0.sha256

# a DEF with one coordinate changed must fail
check-release-1.0-negative: $(FLOW_FINAL_DEF) $(FLOW_BUILD)/6_final.gds
	mkdir -p $(ECO_BUILD)
	sed '0,/^DIEAREA/s/2935260/2935270/' $(FLOW_FINAL_DEF) > $(ECO_BUILD)/moved.def
	! python3 $(FLOW_DIR)/layout_digest.py $(ECO_BUILD)/moved.def $(FLOW_BUILD)/6_final.gds --expect eco/release-1.0.sha256

# the registers whose logic the patch changes, and the edits that carry it
$(ECO_FLOW)/edits.txt: $(SYNTH_DIR)/spu.v $(ECO_SYNTH_DIR)/spu.v $(FLOW_BUILD)/6_final.v $(FLOW_DIR)/eco_cones.py
	mkdir -p $(ECO_FLOW)
	python3 $(FLOW_DIR)/eco_cones.py --liberty $(word 1,$(SLOW_LIBS)) --released $(SYNTH_DIR)/spu.v \
	  --patched $(ECO_SYNTH_DIR)/spu.v --layout $(FLOW_BUILD)/6_final.v --inserted 'scan_out*' --out $@ --report $(ECO_FLOW)/cones.rpt

# stages
# Each stage runs again only when the content of its inputs or settings changes.
# The first repair round works on estimates for the new nets, and the second
# on extracted wires, with a wider slew margin, because sign-off's extraction
# read 0.72 ns on a new net that the first round had taken for under 0.5.
export ECO_SLEW_MARGIN = 5
export ECO_SECOND_SLEW_MARGIN = 20
ECO_SETTINGS = $(LATE_SETTINGS) ECO_SLEW_MARGIN ECO_SECOND_SLEW_MARGIN
ECO_INPUTS_7_1_patch = $(ECO_FLOW)/edits.txt $(FLOW_BUILD)/6_final.odb $(FUNC_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) \
  $(addprefix $(FLOW_DIR)/,setup.tcl eco_patch.tcl)
ECO_INPUTS_7_2_route = $(ECO_FLOW)/7_1_patch.odb $(FUNC_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) $(addprefix $(FLOW_DIR)/,setup.tcl eco_patch.tcl)
ECO_INPUTS_7_final = $(ECO_FLOW)/7_2_route.odb $(FUNC_SDC) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) $(addprefix $(FLOW_DIR)/,setup.tcl eco_patch.tcl)

$(ECO_FLOW)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(foreach name,$(ECO_SETTINGS),echo '$(name)=$($(name))';) sha256sum $(ECO_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/7_1_patch.inputs: $(ECO_INPUTS_7_1_patch)
$(ECO_FLOW)/7_2_route.inputs: $(ECO_INPUTS_7_2_route)
$(ECO_FLOW)/7_final.inputs: $(ECO_INPUTS_7_final)

define eco_stage
	ECO_STAGE=$(1) ECO_START=$(FLOW_BUILD)/6_final.odb ECO_PLAN=$(ECO_FLOW)/edits.txt ECO_BUILD=$(ECO_FLOW) \
	  MACRO_LEFS="$(ROUTED_MACRO_LEFS)" $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/eco_patch.tcl > $(ECO_FLOW)/$(2).log 2>&1 \
	  || { tail -n 40 $(ECO_FLOW)/$(2).log; exit 1; }
endef

$(ECO_FLOW)/7_1_patch.odb: $(ECO_FLOW)/7_1_patch.inputs
	$(call eco_stage,patch,7_1_patch)

$(ECO_FLOW)/7_2_route.odb: $(ECO_FLOW)/7_2_route.inputs
	$(call eco_stage,route,7_2_route)

$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/7_final.inputs
	$(call eco_stage,repair,7_final)

$(ECO_FLOW)/7_final.def $(ECO_FLOW)/7_final.v: $(ECO_FLOW)/7_final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/7_final.def
	$(file >$(ECO_FLOW)/stream_gds.py,$(STREAM_SCRIPT))
	klayout -zz -rd layer_map=$(LAYER_MAP) -rd def_file=$(ECO_FLOW)/7_final.def -rd gds_file=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ROUTED_MACRO_LEFS))" -rd cell_gds="$(KIT_GDS) $(MACRO_GDS)" \
	  -r $(ECO_FLOW)/stream_gds.py > $(ECO_FLOW)/7_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/7_final_gds.log; exit 1; }

eco-layout: $(ECO_FLOW)/7_final.def $(ECO_FLOW)/7_final.v $(ECO_FLOW)/7_final.gds

# the ECO's final netlist against the patched synthesis, by simulation with
# shared random leaves; the released layout's netlist must fail it
ECO_COMPARE = python3 $(FLOW_DIR)/eco_compare.py --liberty $(word 1,$(SLOW_LIBS)) --reference $(ECO_SYNTH_DIR)/spu.v --inserted 'scan_out*'

eco-compare: $(ECO_FLOW)/7_final.v $(ECO_SYNTH_DIR)/spu.v
	$(ECO_COMPARE) --netlist $(ECO_FLOW)/7_final.v

eco-compare-negative: $(FLOW_BUILD)/6_final.v $(ECO_SYNTH_DIR)/spu.v
	! $(ECO_COMPARE) --netlist $(FLOW_BUILD)/6_final.v

# the picture of release 1.1: release 1.0's routed picture as committed,
# faded, with each cell that the ECO added marked
doc/layout_eco.png: $(ECO_FLOW)/7_final.def $(FLOW_FINAL_DEF)
	python3 $(FLOW_DIR)/eco_picture.py $(FLOW_FINAL_DEF) $(ECO_FLOW)/7_final.def $$(identify -format '%w %h' doc/layout_routed.png) > $(ECO_BUILD)/picture_marks.txt
	convert doc/layout_routed.png -modulate 100,40 -fill cyan -stroke black -strokewidth 0.5 \
	  -draw "$$(cat $(ECO_BUILD)/picture_marks.txt)" -colors 32 PNG8:$@

# the frozen table of the ECO's configuration, from the ECO's own lists
eco-frozen: $(ECO_FLOW)/7_final.odb
	python3 $(FLOW_DIR)/eco_frozen.py $(ECO_FLOW)/eco_removed.txt $(ECO_FLOW)/eco_added.txt $(FLOW_FINAL_DEF) signoff/spu_eco_frozen.toml

# The project's own checks run on the ECO's layout through the release's
# targets, with the ECO's folder as the flow folder. Its final files stand there
# under the release's stage names, and make takes them as they are (-o), so
# that nothing of release 1.0's flow is built in that folder.
ECO_FINAL_NAMES = 6_final.odb 6_final.def 6_final.v 6_final.gds
ECO_OLD = $(foreach name,$(ECO_FINAL_NAMES) 3_place.odb,-o $(ECO_FLOW)/$(name))
ECO_CHECK = $(MAKE) FLOW_BUILD=$(ECO_FLOW) $(ECO_OLD) TIMING_CLASSES_SPEF_DIR=$(BUILD)/signoff/spu_eco/parasitics \
  GATES_COMPARE_ARGS="--eco $(ECO_FLOW)/eco_removed.txt --eco $(ECO_FLOW)/eco_added.txt"

eco-final: eco-layout
	for name in odb def v gds; do ln -f $(ECO_FLOW)/7_final.$$name $(ECO_FLOW)/6_final.$$name; done
	ln -f $(FLOW_BUILD)/3_place.odb $(ECO_FLOW)/3_place.odb
	cp $(FLOW_BUILD)/skew_schedule.txt $(ECO_FLOW)/skew_schedule.txt

# four-state check of the patched RTL: no control output unknown after reset
eco-reset-x: $(ECO_DESIGN)
	bash tools/reset_x.sh $(ECO_SRC) $(ECO_BUILD)/reset_x

eco-checks: eco-final $(ECO_DESIGN)
	status=0
	$(ECO_CHECK) clock-report hold-share || status=1
	$(MAKE) eco-reset-x || status=1
	$(MAKE) eco-compare || status=1
	python3 $(FLOW_DIR)/check_memory_pins.py $(ECO_FLOW)/7_final.v || status=1
	$(MAKE) SCAN_NETLIST=$(ECO_FLOW)/7_final.v scan-shift || status=1
	$(ECO_CHECK) check-clock-gates || status=1
	$(ECO_CHECK) views || status=1
	$(ECO_CHECK) check-views || status=1
	$(ECO_CHECK) timing-classes || status=1
	exit $$status

# the clock-gate comparison with the ECO's added cells left unlisted must fail
eco-clock-gates-negative: eco-final
	: > $(ECO_BUILD)/nothing_added.txt
	$(ECO_CHECK) GATES_COMPARE_ARGS="--eco $(ECO_FLOW)/eco_removed.txt --eco $(ECO_BUILD)/nothing_added.txt" \
	  check-clock-gates > $(ECO_BUILD)/clock_gates_negative.log 2>&1; \
	status=$$?; grep -q 'unlisted new register' $(ECO_BUILD)/clock_gates_negative.log && [ $$status -ne 0 ]

# the proof of the camera FIFO's resets runs on the patched copy
fifo-proof fifo-proof-negative: $(ECO_DESIGN)

# the ECO's sign-off: the release's layout first, then the ECO and its checks
eco-signoff: eco-final $(ECO_DESIGN) | $(BUILD)
	status=0
	$(MAKE) check-release-1.0 || status=1
	signoff run $(ECO_SIGNOFF_CONFIG) -j 12 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spu_eco || status=1
	$(MAKE) eco-checks || status=1
	$(MAKE) fifo-proof || status=1
	exit $$status

.PHONY: eco-sources eco-tests eco-reset-x eco-compare eco-compare-negative eco-clock-gates-negative check-release-1.0 check-release-1.0-negative eco-frozen eco-layout eco-final eco-checks eco-signoff
