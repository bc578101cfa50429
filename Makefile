# SPU block: every result is rebuilt from committed files into build/
SHELL := /bin/bash
.ONESHELL:
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/spu.toml

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

all: place

$(BUILD):
	mkdir -p $(BUILD)

include tools/tools.mk
include flow/flow.mk
include flow/check_views.mk
include flow/timing_classes.mk
include formal/formal.mk
include flow/reset_paths.mk
include flow/uncertainty.mk
include flow/releases.mk

# sign-off checks of the sources
bench: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# the sources' checks that CI runs: the bench, its mutants and coverage
sources: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 12 --out $(BUILD)/signoff/sources

mutants: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage: | $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/early

# the bench's port traffic at 13.333 ns against release 3.0's, from a bench
# check's run logs
BENCH_LOGS ?= $(BUILD)/signoff/sources/bench
BENCH_DIGESTS := tests/cases/bench_digests_75mhz.txt
check-bench-digests:
	python3 tb/bench_digests.py compare $(BENCH_DIGESTS) $(BENCH_LOGS)

# the same logs with one digest altered must fail
check-bench-digests-negative:
	rm -rf $(BUILD)/bench_digests_negative && mkdir -p $(BUILD)/bench_digests_negative && \
	cp $(BENCH_LOGS)/run.*.log $(BUILD)/bench_digests_negative/ && \
	sed -i '0,/^DIGEST run /s/^\(DIGEST run cam0 \)./\1x/' '$(BUILD)/bench_digests_negative/run.test=workload.log' && \
	! python3 tb/bench_digests.py compare $(BENCH_DIGESTS) $(BUILD)/bench_digests_negative

# the 100 MHz grade's sources and placed layout
bench-100: | $(BUILD)
	signoff run signoff/spu100.toml --only lock,design,bench --out $(BUILD)/signoff/bench-100

early-100: $(FLOW_PLACED_DEF)
	signoff run signoff/spu100.toml --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff/early-100

# no flip-flop with an asynchronous clear drives a memory input
check-memory-pins: $(BUILD)/flow/3_place.odb
	python3 flow/check_memory_pins.py $(BUILD)/flow/3_place.v

check-memory-pins-negative:
	! python3 flow/check_memory_pins.py tests/cases/memory_pins_reset_flop.v

ci:
	bash .ci/run

# the release: the layout from synthesis, the sign-off command and the project's
# own checks of the final layout; a miss stops the target after every check has
# run (SIGNOFF_ARGS=--record renews runs/signoff.csv, --release runs the release
# bars). The two grades run one after the other: side by side they took more
# than the machine's 47 GB, and one run was killed (run signoff-27).
SIGNOFF_ARGS ?=
signoff: layout | $(BUILD)
	status=0
	signoff run signoff/spu.toml -j 6 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spu > $(BUILD)/signoff_spu.log 2>&1 &
	grade_75=$$!
	$(MAKE) check-release-layout || status=1
	$(MAKE) check-pins clock-report hold-share reset-x || status=1
	$(MAKE) check-uncertainty || status=1
	python3 flow/check_memory_pins.py $(BUILD)/flow/6_final.v || status=1
	$(MAKE) scan-shift check-clock-gates || status=1
	$(MAKE) views || status=1
	$(MAKE) check-views || status=1
	$(MAKE) CHECK_PERIOD_NS=13.333 CHECK_BUILD=$(BUILD)/flow/check_views_75mhz check-views || status=1
	$(MAKE) fifo-proof || status=1
	$(MAKE) check-reset-paths || status=1
	wait $$grade_75 || status=1
	cat $(BUILD)/signoff_spu.log
	$(MAKE) BENCH_LOGS=$(BUILD)/signoff/spu/bench check-bench-digests || status=1
	signoff run signoff/spu100.toml -j 6 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spu100 > $(BUILD)/signoff_spu100.log 2>&1 || status=1
	cat $(BUILD)/signoff_spu100.log
	$(MAKE) clock-report-signoff || status=1
	$(MAKE) TIMING_CLASSES_SPEF_DIR=$(BUILD)/signoff/spu100/parasitics timing-classes || status=1
	$(MAKE) TIMING_CLASSES_PERIOD_NS=13.333 TIMING_CLASSES_SPEF_DIR=$(BUILD)/signoff/spu/parasitics TIMING_CLASSES_DIR=$(BUILD)/flow/timing_classes_75mhz timing-classes || status=1
	exit $$status

# the small layout picture in doc/ and the README, made from the placed layout
doc/layout.png: picture
	convert $(BUILD)/flow/3_place.png -resize 640x -colors 32 PNG8:$@

# the routed layout, from the final DEF
doc/layout_routed.png: picture-routed
	convert $(BUILD)/flow/6_final.png -resize 640x -colors 32 PNG8:$@

# Release 1.1's picture, from a build of its commit (README, section Earlier
# releases) in RELEASE_1_1_BUILD: release 1.0's routed layout, faded, with each
# cell that the ECO added marked.
RELEASE_1_1_BUILD ?=
RELEASE_1_1_PICTURE = $(BUILD)/release-1.1
release-1.1-picture:
	test -n "$(RELEASE_1_1_BUILD)" && test -s $(RELEASE_1_1_BUILD)/flow/6_final.def && test -s $(RELEASE_1_1_BUILD)/eco/flow/7_final.def
	mkdir -p $(RELEASE_1_1_PICTURE)
	cp $(RELEASE_1_1_BUILD)/flow/6_final.def $(RELEASE_1_1_PICTURE)/6_final.def
	FLOW_BUILD=$(RELEASE_1_1_PICTURE) PICTURE_STAGE=6_final MACRO_LEFS="$(wildcard $(RELEASE_1_1_BUILD)/flow/lef/*.lef)" QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) $(FLOW_DIR)/picture.tcl > $(RELEASE_1_1_PICTURE)/picture.log 2>&1
	convert $(RELEASE_1_1_PICTURE)/6_final.png -resize 640x -colors 32 PNG8:$(RELEASE_1_1_PICTURE)/routed.png
	python3 $(FLOW_DIR)/eco_picture.py $(RELEASE_1_1_PICTURE)/6_final.def $(RELEASE_1_1_BUILD)/eco/flow/7_final.def \
	  $$(identify -format '%w %h' $(RELEASE_1_1_PICTURE)/routed.png) > $(RELEASE_1_1_PICTURE)/marks.txt
	convert $(RELEASE_1_1_PICTURE)/routed.png -modulate 100,40 -fill cyan -stroke black -strokewidth 0.5 \
	  -draw "$$(cat $(RELEASE_1_1_PICTURE)/marks.txt)" -colors 32 PNG8:doc/layout_eco.png

clean:
	rm -rf $(BUILD)/*

.PHONY: check-bench-digests check-bench-digests-negative all bench sources signoff release-1.1-picture mutants coverage early bench-100 early-100 ci clean check-memory-pins check-memory-pins-negative
