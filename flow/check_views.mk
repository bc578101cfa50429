# hand-off view check
# The views are read as the views target left them. Nothing here writes the
# layout or the views, so a missing view fails instead of being rebuilt.
CHECK_VIEW_DIR ?= $(VIEW_DIR)
CHECK_BUILD ?= $(FLOW_BUILD)/check_views
CHECK_FUNC_SDC ?= $(FUNC_SDC)
# the grade's core period, handed to the sessions alone so that the layout's
# own settings stay as they are
CHECK_PERIOD_NS ?= $(CORE_PERIOD_NS)
CHECK_FINAL_DEF ?= $(FLOW_FINAL_DEF)
CHECK_PIN_TOLERANCE_UM = 0.005
CHECK_TIMING_TOLERANCE_PS = 20
# The block's constraints drive no input, so the first slew is the view's own
# operating point. The second is an index of the Liberty's check tables.
CHECK_INPUT_SLEWS = 0 0.07937
CHECK_VIEW_FILES = spu.lef spu.def spu.v spu_power.v \
  $(foreach corner,$(VIEW_CORNERS),spu_$(corner).lib spu_$(corner).spef)

$(CHECK_VIEW_DIR)/%:
	@echo "FAIL view $@ is missing (the views target writes it)"; exit 1

# $(1) is the folder of views, $(2) the folder of results; status turns 1 on
# any miss, and every step runs
define check_views_run
	mkdir -p $(2)
	grep -v '^ *set_driving_cell' $(CHECK_FUNC_SDC) > $(2)/block_func.sdc || status=1
	python3 $(FLOW_DIR)/check_views.py pins --lef $(1)/spu.lef --def $(1)/spu.def --netlist $(1)/spu.v \
	  --power-netlist $(1)/spu_power.v $(foreach corner,$(VIEW_CORNERS),--liberty $(1)/spu_$(corner).lib) \
	  --tolerance $(CHECK_PIN_TOLERANCE_UM) > $(2)/pins.txt || status=1
	cat $(2)/pins.txt
	if cmp -s $(1)/spu.def $(CHECK_FINAL_DEF); then echo "PASS layout: the views' DEF is $(CHECK_FINAL_DEF)"
	else echo "FAIL layout: the views' DEF differs from $(CHECK_FINAL_DEF) or one is missing"; status=1; fi
	for corner in $(VIEW_CORNERS); do
	  for slew in $(CHECK_INPUT_SLEWS); do
	    run=$${corner}_$$slew
	    rm -f $(2)/flat_$$run.txt $(2)/block_$$run.txt
	    CORE_PERIOD_NS=$(CHECK_PERIOD_NS) CHECK_SESSION=flat CHECK_CORNER=$$corner CHECK_INPUT_SLEW=$$slew CHECK_DEF=$(1)/spu.def \
	      CHECK_SPEF=$(1)/spu_$$corner.spef CHECK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	      CHECK_SDC=$(2)/block_func.sdc CHECK_OUT=$(2)/flat_$$run.txt MACRO_LEFS="$(ROUTED_MACRO_LEFS)" \
	      $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/check_views.tcl > $(2)/flat_$$run.log 2>&1 \
	      || { tail -n 20 $(2)/flat_$$run.log; echo "FAIL $$run: flat timing did not run"; status=1; continue; }
	    python3 $(FLOW_DIR)/check_views.py top --netlist $(1)/spu.v --flat $(2)/flat_$$run.txt \
	      --sdc $(2)/block_func.sdc --top $(2)/spu_view_top.v --top-sdc $(2)/top_$$run.sdc || { status=1; continue; }
	    CORE_PERIOD_NS=$(CHECK_PERIOD_NS) CHECK_SESSION=block CHECK_CORNER=$$corner CHECK_INPUT_SLEW=$$slew CHECK_LEF=$(1)/spu.lef \
	      CHECK_LIB=$(1)/spu_$$corner.lib CHECK_TOP=$(2)/spu_view_top.v CHECK_SDC=$(2)/top_$$run.sdc \
	      CHECK_OUT=$(2)/block_$$run.txt $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOW_DIR)/check_views.tcl > $(2)/block_$$run.log 2>&1 \
	      || { tail -n 20 $(2)/block_$$run.log; echo "FAIL $$run: the block's views did not time"; status=1; continue; }
	    python3 $(FLOW_DIR)/check_views.py timing --flat $(2)/flat_$$run.txt --block $(2)/block_$$run.txt \
	      --corner $$corner --slew $$slew --tolerance-ps $(CHECK_TIMING_TOLERANCE_PS) > $(2)/timing_$$run.txt || status=1
	    grep -v '^FAIL' $(2)/timing_$$run.txt; grep '^FAIL' $(2)/timing_$$run.txt | head -n 20
	  done
	done
endef

CHECK_VIEW_INPUTS = $(addprefix $(CHECK_VIEW_DIR)/,$(CHECK_VIEW_FILES)) $(SRAM_LIBS) $(ROUTED_MACRO_LEFS) \
  $(FLOW_DIR)/check_views.tcl $(FLOW_DIR)/check_views.py

check-views: $(CHECK_VIEW_INPUTS)
	@status=0
	$(call check_views_run,$(CHECK_VIEW_DIR),$(CHECK_BUILD)/good)
	if [ $$status -eq 0 ]; then echo "PASS check views"; else echo "FAIL check views: see the lines above"; fi
	exit $$status

# Each case edits a copy of one view, and the check must fail for the reason
# that the case names.
check-views-negative: $(CHECK_VIEW_INPUTS)
	@status=0
	for case in tests/cases/views_*.txt; do
	  expected=$$(sed -n 's/^# expected: //p' $$case)
	  cases=$(CHECK_BUILD)/$$(basename $$case .txt)
	  rm -rf $$cases && mkdir -p $$cases/views
	  if ! python3 $(FLOW_DIR)/check_views.py case --case $$case --view-dir $(CHECK_VIEW_DIR) --out-dir $$cases/views; then
	    echo "$$case: the edit did not apply"; status=1; continue
	  fi
	  for file in $(CHECK_VIEW_FILES); do
	    [ -e $$cases/views/$$file ] || ln -s $(abspath $(CHECK_VIEW_DIR))/$$file $$cases/views/$$file
	  done
	  result=0
	  ( status=0
	    $(call check_views_run,$$cases/views,$$cases/run)
	    exit $$status ) > $$cases/check.log 2>&1 || result=1
	  if [ $$result -eq 0 ]; then echo "$$case: passed, but must fail"; status=1
	  elif [ -z "$$expected" ] || ! grep -qF "FAIL $$expected" $$cases/check.log; then
	    echo "$$case: failed, but not with 'FAIL $$expected'"; status=1
	  else echo "$$case: fails as expected ($$expected)"; fi
	done
	exit $$status

.PHONY: check-views check-views-negative
