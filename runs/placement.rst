Placement
=========

Run place-2 is the layout of commit 7ad783f through detailed placement, as CI
builds it from a clean checkout (``make place``). It is the first placement of
the netlist with ``ROW_WINDOWS`` at 8 (run synth-4, 44,699 cells) and the
reference for the placed timing of the trial netlist.

The die is 2,935.7 x 2,105.3 um. The floorplan sizes the core at 45%
utilisation of standard cells and memories; scan, repair buffers and taps
bring it to 48.6% after detailed placement. Every flip-flop has its scan twin
(11,599), stitched by location into eight chains of 1,450 flip-flops with
lockup latches where a chain changes clock domain. Global placement ends at an
overflow of 0.099.

Timing is taken at ss_100C_1v60 with ideal clocks, 5% derates, 0.4 ns of setup
uncertainty and the memories' typical view, so every path through a memory is
an estimate.

==========================================  ==============  ===========================================
Figure                                      place-2         Note
==========================================  ==============  ===========================================
Worst setup slack                           +0.447 ns       ``scan_in[7]`` at its 10 ns budget
Worst slack inside the block                +0.783 ns       matcher set select to the row base register
Total negative slack                        0 ns
Cells after placement                       66,598          taps, scan and repair buffers included
Utilisation                                 48.6%
==========================================  ==============  ===========================================

The worst internal path runs from the matcher's set select through the slot
multiplexer to the stamp row base register. The synthesis report of the same
netlist (synth-4) showed -2.0 ns before repair on the framers' packet length
into the CRC step, the matcher's event camera into the cadence count and the
cosmic stage's four-operand add. Repair and placement close all three here,
but they are the first to watch once the clock tree is built.

The placed netlist is proved equal to the RTL with scan held off (``make
equivalence-layout``), the early sign-off passes its constraint and tap checks on this
layout, and the floorplan and memory-pin checks pass. Hold is not timed at
this stage.
