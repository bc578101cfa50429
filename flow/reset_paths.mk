# asynchronous clears and presets that a register of their own clock domain
# reaches, in the synthesized and the final netlist
RESET_PATHS_BUILD := $(BUILD)/reset_paths
RESET_PATHS_CLOCKS := core_clk host_clk cam_clk0 cam_clk1 cam_clk2 cam_clk3
RESET_PATHS_CASES := --case scan_mode=0 --case scan_en=0
RESET_PATHS_FINAL = $(FLOW_BUILD)/6_final.v
RESET_PATHS_ARGS = --liberty $(SLOW_LIBS) $(RESET_PATHS_CASES) --clocks $(RESET_PATHS_CLOCKS) \
  --physical $(FILL_CELLS) $(TAP_CELL)

# The final netlist is checked only once the layout has written it.
check-reset-paths: | $(SRAM_LIBS)
	mkdir -p $(RESET_PATHS_BUILD)
	test -s $(NETLIST) || { echo "FAIL $(NETLIST) is missing"; exit 1; }
	status=0
	python3 $(FLOW_DIR)/check_reset_paths.py $(NETLIST) $(RESET_PATHS_ARGS) > $(RESET_PATHS_BUILD)/synth.rpt || status=1
	cat $(RESET_PATHS_BUILD)/synth.rpt
	if [ -e $(RESET_PATHS_FINAL) ]; then
	  python3 $(FLOW_DIR)/check_reset_paths.py $(RESET_PATHS_FINAL) $(RESET_PATHS_ARGS) > $(RESET_PATHS_BUILD)/final.rpt || status=1
	  cat $(RESET_PATHS_BUILD)/final.rpt
	fi
	exit $$status

# Release 3.1's read side in three flip-flops must fail with its one path. A
# clean synchroniser case must pass, and fail once one edit (checked to hit
# exactly one line) gives it a cell outside the libraries or a statement that
# is not read.
RESET_PATHS_CASE_ARGS = --liberty $(SLOW_LIBS) $(RESET_PATHS_CASES) --clocks clk
RESET_PATHS_NEGATIVE := $(RESET_PATHS_BUILD)/negative

check-reset-paths-negative: | $(SRAM_LIBS)
	rm -rf $(RESET_PATHS_NEGATIVE) && mkdir -p $(RESET_PATHS_NEGATIVE) && \
	! python3 $(FLOW_DIR)/check_reset_paths.py tests/cases/reset_path_read_clear.v $(RESET_PATHS_CASE_ARGS) > $(RESET_PATHS_NEGATIVE)/read_clear.rpt && \
	test "$$(grep -c '^VIOLATION' $(RESET_PATHS_NEGATIVE)/read_clear.rpt)" = 1 && \
	grep -qx 'VIOLATION seen/Q -> read_pointer/RESET_B (clk)' $(RESET_PATHS_NEGATIVE)/read_clear.rpt && \
	python3 $(FLOW_DIR)/check_reset_paths.py tests/cases/reset_path_synchroniser.v $(RESET_PATHS_CASE_ARGS) > $(RESET_PATHS_NEGATIVE)/synchroniser.rpt && \
	test "$$(grep -c 'sky130_fd_sc_hd__dfxtp_1 capture ' tests/cases/reset_path_synchroniser.v)" = 1 && \
	sed 's/sky130_fd_sc_hd__dfxtp_1 capture /capture_register capture /' tests/cases/reset_path_synchroniser.v > $(RESET_PATHS_NEGATIVE)/unknown_cell.v && \
	! python3 $(FLOW_DIR)/check_reset_paths.py $(RESET_PATHS_NEGATIVE)/unknown_cell.v $(RESET_PATHS_CASE_ARGS) > $(RESET_PATHS_NEGATIVE)/unknown_cell.rpt && \
	grep -q '^FAIL .*cell capture_register of capture is not in the libraries' $(RESET_PATHS_NEGATIVE)/unknown_cell.rpt && \
	test "$$(grep -c '^  wire held;' tests/cases/reset_path_synchroniser.v)" = 1 && \
	sed 's/^  wire held;/  wire held;\n  always @(posedge clk) held_copy <= held;/' tests/cases/reset_path_synchroniser.v > $(RESET_PATHS_NEGATIVE)/unread_line.v && \
	! python3 $(FLOW_DIR)/check_reset_paths.py $(RESET_PATHS_NEGATIVE)/unread_line.v $(RESET_PATHS_CASE_ARGS) > $(RESET_PATHS_NEGATIVE)/unread_line.rpt && \
	grep -q '^FAIL .*/unread_line.v:[0-9]*: not read' $(RESET_PATHS_NEGATIVE)/unread_line.rpt

.PHONY: check-reset-paths check-reset-paths-negative
