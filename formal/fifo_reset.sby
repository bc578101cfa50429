[tasks]
closed_and_timing
count_lemma
count
empty_timing
reset_order
reach

[options]
~reach: mode prove
reach: mode cover
reach: depth 80
# clk2fflogic, which multiclock selects, samples both clocks and every
# asynchronous reset at each solver step, so a reset asserted between two
# clock edges acts when it is asserted
multiclock on
closed_and_timing: expect pass
count_lemma: expect pass
count: expect pass
count: timeout 600
# k-induction over the pointer invariants, which close at a length of 3
count: depth 6
empty_timing: expect fail
reset_order: expect fail

[engines]
closed_and_timing: abc pdr
count_lemma: abc pdr
count: smtbmc yices
empty_timing: abc pdr
reset_order: abc pdr
reach: smtbmc yices

[script]
read_verilog -sv -noautowire -defer sync_2ff.sv
rename $abstract\sync_2ff $abstract\sync_2ff_ideal
read_verilog -sv -noautowire reset_sync.sv
read_verilog -sv -noautowire clock_gate.sv
read_verilog -sv -noautowire clock_gate_cell.sv
read_verilog -sv -noautowire cdc_fifo.sv
read_verilog -sv -noautowire -formal sync_2ff_settling.sv
read_verilog -sv -noautowire -formal fifo_reset_check.sv
hierarchy -check -top fifo_reset_check

# the FIFO's own check on its reader is left out, so read_enable stays free
chformal -remove A:src=*cdc_fifo.sv*

# properties of each task, with the pointer invariants kept for the count only
~count: chformal -remove fifo_reset_check/pointer_*
closed_and_timing: chformal -remove fifo_reset_check/held_is_pointer_gap fifo_reset_check/pop_was_pushed fifo_reset_check/held_within_depth
count_lemma: chformal -remove fifo_reset_check/closed_empty fifo_reset_check/closed_no_pop fifo_reset_check/empty_at_read_edge fifo_reset_check/pop_was_pushed fifo_reset_check/held_within_depth
count: chformal -remove fifo_reset_check/closed_empty fifo_reset_check/closed_no_pop fifo_reset_check/empty_at_read_edge fifo_reset_check/held_is_pointer_gap
empty_timing: chformal -remove fifo_reset_check/closed_empty fifo_reset_check/closed_no_pop fifo_reset_check/pop_was_pushed fifo_reset_check/held_within_depth fifo_reset_check/held_is_pointer_gap
reset_order: chformal -remove fifo_reset_check/empty_at_read_edge fifo_reset_check/held_is_pointer_gap

prep -top fifo_reset_check
flatten
cd fifo_reset_check
connect -set read_open u_fifo.read_open
connect -set write_binary u_fifo.write_binary
connect -set read_binary u_fifo.read_binary
# the pointer invariants read the FIFO's synchronisers, which the FIFOs of the
# negative cases do not all keep
count: connect -set write_gray u_fifo.write_gray
count: connect -set read_gray u_fifo.read_gray
count: connect -set write_sample u_fifo.u_write_pointer_sync.d_before
count: connect -set write_first u_fifo.u_write_pointer_sync.u_ideal.meta
count: connect -set write_crossed u_fifo.write_gray_crossed
count: connect -set write_synced u_fifo.write_gray_synced
count: connect -set read_sample u_fifo.u_read_pointer_sync.d_before
count: connect -set read_first u_fifo.u_read_pointer_sync.u_ideal.meta
count: connect -set read_synced u_fifo.read_gray_synced
count: connect -set reset_sample u_read_reset.d_before
count: connect -set reset_first u_read_reset.u_ideal.meta
count: connect -set write_reset_first u_write_reset.first
count: connect -set core_reset_first u_core_reset.first
count: connect -set write_open_first u_fifo.u_write_open.u_ideal.meta
count: connect -set write_open_sample u_fifo.u_write_open.d_before
count: connect -set read_open_first u_fifo.u_read_open.u_ideal.meta
count: connect -set read_open_sample u_fifo.u_read_open.d_before
cd ..

# behaviour of the kit's latch-based clock gate
[file clock_gate_cell.sv]
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

[files]
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
cdc_fifo.sv ${FORMAL_FIFO}
formal/sync_2ff_settling.sv
formal/fifo_reset_check.sv
