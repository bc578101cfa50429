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

# Four FIFOs must fail, each made from the current one by an edit that is
# checked to hit exactly one line. Release 1.0's read-side open flag, which
# took the camera reset at once, must fail the empty flag's timing. The empty
# compare taken from the second pointer stage, an empty flag without the
# clear, and a read pointer that the clear leaves alone must each fail
# property 1 or 2.
FORMAL_NEGATIVE := open_flag bypassed empty_clear pointer_clear

fifo-proof-negative:
	mkdir -p $(addprefix $(FORMAL_BUILD)/,$(FORMAL_NEGATIVE)) && \
	test "$$(sed -n '/u_read_open (/,/);/p' $(FORMAL_FIFO) | grep -c '.rst_n (read_rst_n),')" = 1 && \
	sed '/u_read_open (/,/);/s/.rst_n (read_rst_n),/.rst_n (read_rst_n \& write_rst_n),/' $(FORMAL_FIFO) > $(FORMAL_BUILD)/open_flag/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/open_flag/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/open_flag/run $(FORMAL_SBY) empty_timing && \
	grep -q 'failed assertion fifo_reset_check.empty_at_read_edge ' $(FORMAL_BUILD)/open_flag/run/logfile.txt && \
	grep -q 'write_gray_synced <= write_gray_crossed;' $(FORMAL_FIFO) && \
	test "$$(grep -c 'read_gray == write_gray_synced' $(FORMAL_FIFO))" = 1 && \
	sed 's/read_gray == write_gray_synced/read_gray == write_gray_crossed/' $(FORMAL_FIFO) > $(FORMAL_BUILD)/bypassed/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/bypassed/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/bypassed/run $(FORMAL_SBY) reset_order && \
	grep -Eq 'failed assertion fifo_reset_check.(closed_empty|closed_no_pop|pop_was_pushed|held_within_depth) ' $(FORMAL_BUILD)/bypassed/run/logfile.txt && \
	test "$$(grep -c 'read_empty = !read_open || read_clear || ' $(FORMAL_FIFO))" = 1 && \
	sed 's/read_empty = !read_open || read_clear || /read_empty = !read_open || /' $(FORMAL_FIFO) > $(FORMAL_BUILD)/empty_clear/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/empty_clear/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/empty_clear/run $(FORMAL_SBY) reset_order && \
	grep -Eq 'failed assertion fifo_reset_check.(closed_empty|closed_no_pop|pop_was_pushed|held_within_depth) ' $(FORMAL_BUILD)/empty_clear/run/logfile.txt && \
	test "$$(grep -c 'end else if (read_clear || !read_open) begin' $(FORMAL_FIFO))" = 1 && \
	sed 's/end else if (read_clear || !read_open) begin/end else if (!read_open) begin/' $(FORMAL_FIFO) > $(FORMAL_BUILD)/pointer_clear/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/pointer_clear/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/pointer_clear/run $(FORMAL_SBY) reset_order && \
	grep -Eq 'failed assertion fifo_reset_check.(closed_empty|closed_no_pop|pop_was_pushed|held_within_depth) ' $(FORMAL_BUILD)/pointer_clear/run/logfile.txt

.PHONY: fifo-proof fifo-proof-negative
