# camera FIFO reset proof
FORMAL_FIFO ?= build/eco/src/rtl/cdc_fifo.sv
FORMAL_BUILD := build/eco/formal
FORMAL_SBY := eco/formal/fifo_reset.sby

# every task runs, and the target fails if any of them is not proved
fifo-proof:
	mkdir -p $(FORMAL_BUILD) && \
	status=0 && \
	for task in closed_and_timing reach count_lemma count; do \
	  FORMAL_FIFO=$(FORMAL_FIFO) sby -f -d $(FORMAL_BUILD)/$$task $(FORMAL_SBY) $$task || status=1; \
	done && \
	exit $$status

# The released FIFO must fail the empty flag's timing. The patched FIFO with
# its empty compare taken from the second pointer stage must fail property 1
# or 2, so the third stage is checked to be there and the edit to hit exactly
# one line.
fifo-proof-negative:
	mkdir -p $(FORMAL_BUILD)/bypassed && \
	FORMAL_FIFO=rtl/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/released $(FORMAL_SBY) empty_timing && \
	grep -q 'failed assertion fifo_reset_check.empty_at_read_edge ' $(FORMAL_BUILD)/released/logfile.txt && \
	grep -q 'write_gray_synced <= write_gray_crossed;' $(FORMAL_FIFO) && \
	test "$$(grep -c 'read_gray == write_gray_synced' $(FORMAL_FIFO))" = 1 && \
	sed 's/read_gray == write_gray_synced/read_gray == write_gray_crossed/' $(FORMAL_FIFO) > $(FORMAL_BUILD)/bypassed/cdc_fifo.sv && \
	FORMAL_FIFO=$(FORMAL_BUILD)/bypassed/cdc_fifo.sv sby -f -d $(FORMAL_BUILD)/bypassed/run $(FORMAL_SBY) reset_order && \
	grep -Eq 'failed assertion fifo_reset_check.(closed_empty|closed_no_pop|pop_was_pushed|held_within_depth) ' $(FORMAL_BUILD)/bypassed/run/logfile.txt

.PHONY: fifo-proof fifo-proof-negative
