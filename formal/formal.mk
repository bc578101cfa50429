# camera FIFO reset proof
FORMAL_FIFO ?= rtl/cdc_fifo.sv
FORMAL_BUILD := build/formal
FORMAL_SBY := formal/fifo_reset.sby

# every task runs, and the target fails if any of them is not proved
fifo-proof:
	mkdir -p $(FORMAL_BUILD) && \
	status=0 && \
	for task in closed_and_timing reach count_lemma count; do \
	  FORMAL_FIFO=$(FORMAL_FIFO) sby -f -d $(FORMAL_BUILD)/$$task $(FORMAL_SBY) $$task || status=1; \
	done && \
	exit $$status

# Release 1.0's FIFO, whose read-side open flag took the camera reset at once,
# must fail the empty flag's timing. The FIFO with its empty compare taken
# from the second pointer stage must fail property 1 or 2. Each edit is
# checked to hit exactly one line.
fifo-proof-negative:
	mkdir -p $(FORMAL_BUILD)/open_flag $(FORMAL_BUILD)/bypassed && \
	test "$$(sed -n '/u_read_open (/,/);/p' $(FORMAL_FIFO) | grep -c '.rst_n (read_rst_n),')" = 1 && \
	sed '/u_read_open (/,/);/s/.rst_n (read_rst_n),/.rst_n (read_rst_n \& write_rst_n),/' $(FORMAL_FIFO) > $(FORMAL_BUILD)/open_flag/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/open_flag/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/open_flag/run $(FORMAL_SBY) empty_timing && \
	grep -q 'failed assertion fifo_reset_check.empty_at_read_edge ' $(FORMAL_BUILD)/open_flag/run/logfile.txt && \
	grep -q 'write_gray_synced <= write_gray_crossed;' $(FORMAL_FIFO) && \
	test "$$(grep -c 'read_gray == write_gray_synced' $(FORMAL_FIFO))" = 1 && \
	sed 's/read_gray == write_gray_synced/read_gray == write_gray_crossed/' $(FORMAL_FIFO) > $(FORMAL_BUILD)/bypassed/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/bypassed/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/bypassed/run $(FORMAL_SBY) reset_order && \
	grep -Eq 'failed assertion fifo_reset_check.(closed_empty|closed_no_pop|pop_was_pushed|held_within_depth) ' $(FORMAL_BUILD)/bypassed/run/logfile.txt

.PHONY: fifo-proof fifo-proof-negative
