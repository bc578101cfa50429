SPU specification
=================

The SPU is the science-processing partition of a space-telescope
data-handling chip. Four CCD cameras feed it pixels. For each science target
it sums a small stamp of pixels over the exposures of a block of ten, takes
the minimum and maximum of each stamp pixel out of the block sum to reject
cosmic rays, co-adds the blocks of a cadence and sends each stamp as a space
packet to the downlink compressor. Guide windows are sent to the
attitude-control neighbour every frame.

The block is built in sky130 with the sky130_fd_sc_hd library at 75 MHz. It
contains eight SRAM macros and about 37,000 cells. It is one flat level, and
the top module is ``spu``. A hardened sub-partition would add boundary
budgets without relieving any path, and a flat layout of this size is routed
in minutes.

What is seen at the ports and registers is specified in the interface
specification. This chapter describes how the block is built and why its
sizes and budgets are what they are.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - clock
     - port side
     - period
     - logic clocked
   * - ``core_clk``
     - south
     - 13.333 ns
     - matcher, loader, accumulator, cosmic stage, framers, register file,
       the read side of every FIFO and all eight memories
   * - ``cam_clk0`` .. ``cam_clk3``
     - west
     - 80 ns
     - ingest and the write side of the FIFO of camera N
   * - ``host_clk``
     - south
     - 20 ns
     - host side of the register port
   * - ``test_clk``
     - all six clock ports
     - 40 ns
     - every flip-flop, in scan shift only

The functional clocks are asynchronous to each other. Clock uncertainty is
0.4 ns for setup and 0.05 ns for hold on every clock.

Two modes are timed. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and the chip drives one test clock into all six clock
ports. The constraints of that mode therefore create the single clock
``test_clk`` on all of them. Setup and hold are signed off at ss_100C_1v60
and hold also at ff_n40C_1v95, with 5% OCV. Power and static IR drop are
analysed at tt_025C_1v80.

Each domain has an active-low reset: ``core_rst_n``, ``host_rst_n`` and
``cam_rst_n0`` to ``cam_rst_n3``. A reset is asserted asynchronously and
released through a ``reset_sync`` in its domain, which ``scan_mode``
bypasses so that the resets stay controllable in scan test. The FIFO of
camera N is reset by ``cam_rst_nN`` and ``core_rst_n`` together, through a
reset synchroniser on each of its two clocks. The host side of the register
port also receives ``core_rst_n`` through a further synchroniser and does
not acknowledge while the core is in reset. What each reset does alone, and
its minimum length, are given in the interface specification, section
Resets.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - unit
     - module
     - function
   * - camera ingest (four)
     - ``cam_ingest``, ``cdc_fifo``
     - parity check and markers on ``cam_clkN``, then a 16-entry dual-clock
       FIFO of 21-bit words into ``core_clk``
   * - window loader
     - ``window_loader``
     - scans the stamp table after each line end of a camera and fills that
       camera's window set for a later row
   * - window matcher
     - ``window_matcher``
     - round-robin pick among the FIFOs, row and column counters, exposure
       and block counters, comparison of each pixel with its row's window
       set, stamp and guide addresses
   * - exposure accumulator
     - ``accumulator``, ``prefix_adder``
     - read-modify-write of each stamp word's sum and minimum and maximum,
       with forwarding, in two banks
   * - cosmic-ray stage
     - ``cosmic_stage``
     - adds sum minus minimum minus maximum into the co-add at the end of
       each block
   * - guide store
     - ``guide_store``
     - writes guide pixels into one half of the guide memory, chosen by
       frame parity
   * - framers
     - ``stamp_framer``, ``guide_framer``, ``crc16``, ``skid_buffer``
     - space packets on the east and north streams
   * - register port
     - ``reg_port``, ``reg_file``
     - four-phase handshake on ``host_clk``, registers and table access on
       ``core_clk``
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - the only modules that instantiate a macro, a clock gate or a
       synchroniser

The matcher takes one word from a non-empty FIFO in every core cycle. The
cameras offer at most 4 x 12.5 = 50 Mpix/s against 75 Mpix/s of pipeline
capacity. The FIFOs therefore stay nearly empty, and nothing downstream of
the matcher can stall. The matcher registers one pixel token a cycle. The
token carries the pixel, its camera, a stamp hit with the stamp word address
and entry, a guide hit with the guide pixel address, and the exposure state
that the accumulator and cosmic stage need. The accumulator, cosmic stage
and guide store all take the same token.

Markers and frame checks
~~~~~~~~~~~~~~~~~~~~~~~~

``cam_lineN`` marks the last pixel of a line and ``cam_frameN`` the last
pixel of a frame. Because rows and columns are counted in the core from the
markers, a FIFO word holds the 16 pixel bits, both marker bits, a
parity-error bit and two bits that report a cut or an overflow of the write
side. Parity covers the pixel and both markers.

A pixel with a parity error keeps its place in the line. It passes through
the accumulator as a sample that adds nothing, and the word's first and last
sample positions stay where they are. The matcher checks every line against
the camera's programmed width and every frame against its programmed height.
A check that fails, a marker with a parity error, a FIFO overflow or a reset
stops the frame for that camera. The outcome at the ports is given in the
interface specification, section Frame checks.

After the release of a camera's reset or of the core reset, the camera's
ingest writes nothing into its FIFO until it has seen a frame marker, and
the camera's state in the core restarts from the next frame. Rows are
therefore always counted from a frame start.

Windows and the loader schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stamp table holds 256 entries of two words (the interface specification,
section Stamp table). Word 0 decides whether an entry is active on a row,
and word 1 gives its columns and base address. Each camera has
``ROW_WINDOWS`` comparators and two window sets. The current row is matched
against one set while the loader fills the other. ``ROW_WINDOWS`` is the
sizing parameter of the block. It is planned at 16 and may be set from 8 to
24 after the first synthesis to bring the cell count nearest 37,000.
Throughput does not depend on it.

A scan reads word 0 of every entry and word 1 of the entries that are active
on the requested row, one word a cycle on port 1 of the stamp table. A scan
therefore takes at most 256 + ``ROW_WINDOWS`` cycles, which is 280 cycles at
the largest accepted setting. A row with more active windows than
``ROW_WINDOWS`` keeps the lowest-numbered entries and sets the overflow
flags.

An ordinary scan is requested at a line end and must be complete before the
first pixel of the row after next reaches the matcher. A line takes at least
256 camera clocks, or 256 x 80 / 13.333 = 1,536 core cycles. At a frame end
the loader makes two scans for the camera: row 0 into the set used next, and
then row 1 into the other set.

Scans are served in this order:

1. frame-end scans of row 0,
2. ordinary next-row scans,
3. frame-end scans of row 1.

A scan that has begun is finished before another starts. The worst cases are
derived in `Budgets`_. The matcher compares pixels only with a loaded set.
If a set is late, the matcher waits and leaves the pixel in its FIFO, and an
assertion checks that no pixel is compared with a set that has not been
loaded.

Where windows of one kind overlap, the lowest-numbered entry wins. One pixel
can update one stamp and one guide window in the same cycle, because they
use different memories.

Exposures, blocks and cadences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An exposure is one frame of one camera. Each camera counts exposures 0 to 9
in a block and blocks 0 to ``cadence_blocks`` - 1 in a cadence. The matcher
tags each token with the camera's 6-bit block tag, which steps at every
block end, and with a flag for block 0 of a cadence. A word's stored sum and
minimum and maximum are used only if the tag in the sum word equals the
token's tag and its count is not zero, and not at the word's first sample of
exposure 0. A word's stored co-add is used only outside block 0 of a
cadence. No pass is needed to clear the sums between blocks.

A frame that is stopped, cut or short still counts as an exposure, so blocks
and cadences keep their places. Samples that the frame gave before the cut
stay in the words, and later rows miss that exposure. Only valid samples are
counted. At the end of a block a word with a count of 3 or more adds sum
minus minimum minus maximum to its co-add. A word with fewer than 3 valid
samples adds nothing. Either way a count below the expected 10 (or 20 for a
binned word) sets the stamp's dropped flag.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` holds a global enable and one enable for each camera. Both are
cleared by the core reset, and they gate the loader, the accumulator and
both framers. The memories hold arbitrary data after power-up or a scan
test, and none of it is sent before the host has enabled the block.

Each entry has a started flag and a send-pending flag, kept in flip-flops of
the register file together with a copy of the entry's camera and kind from
its last word-0 write. A host write to either word of an entry clears its
started flag. A stamp entry starts at its camera's next cadence start and a
guide entry at its camera's next frame start. An entry is therefore
accumulated and sent only for whole periods.

At a camera's cadence end every started stamp entry of that camera becomes
pending, before new entries start. At a frame end the same happens to the
camera's started guide entries. The framers read the geometry of pending
entries only. Because a host write to a pending entry is refused, the
geometry cannot change while a packet is built from it (the interface
specification, section Started entries).

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

The stamp pixels are split over two banks by bit 9 of the word address. Each
bank has a sum memory and a min/max memory, read on port 1 and written on
port 0. The edges below are counted from E0, the edge at which stage 0
registers the token.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - edge
     - stage
     - registered at this edge
   * - E0
     - 0
     - ``addr1`` and ``csb1`` of the sum and min/max memories of the
       selected bank
   * - E1
     - 1
     - the memories sample the address, and the read data is valid after the
       falling edge
   * - E2
     - 2 (capture)
     - the read data of the selected bank, and the operand selects from the
       address comparisons made in stage 1
   * - E3
     - 3 (result)
     - the new sum word and min/max word, which drive ``din0``, ``addr0``
       and ``csb0`` directly
   * - E4
     -
     - the memories write the result

Stamp address to write-back is four cycles. A read sampled at E1 cannot see
the writes of the three pixels ahead of it, which are made at E1, E2 and E3.
The read that meets a write of the same address at E1 returns undefined
data, which is discarded. Stage 3 therefore takes its operand from the
newest of the three earlier results with the same address and block tag,
else from the memory if its tag is current and its count is not zero, else a
fresh operand (sum 0, count 0, minimum 0xFFFF, maximum 0). The address
comparisons are made in stage 1 and registered. The one-cycle loop therefore
holds only the result register, the operand selection, the 20-bit adder and
the saturation and min/max selection. Binned stamps send two consecutive
pixels to one word, which this forwarding serves back to back.

The adder is a parallel-prefix adder, because a ripple carry chain of 20
full adders takes about 16 ns at the slow corner (`Budgets`_). A sum that
carries out of 20 bits saturates at 0xFFFFF and sets the saturated bit.

.. list-table:: sum word
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [31:26]
     - tag
     - block tag of the camera at the last write
   * - [25]
     - saturated
     - the block sum has saturated
   * - [24:20]
     - count
     - valid samples in the block
   * - [19:0]
     - sum
     - sum of the valid samples

The min/max word holds the maximum in bits [31:16] and the minimum in bits
[15:0]. A pixel with a parity error writes the word back unchanged apart
from its tag, and marks the stamp's parity flag.

Cosmic-ray stage
~~~~~~~~~~~~~~~~

On the last sample of a word in exposure 9, the cosmic stage registers the
co-add read address at E0, in parallel with stage 0, and captures the old
co-add at E2. At E4 it takes the accumulator's result, forms the update and
registers it into ``din0`` of the co-add bank, which writes it at E5. The
update is sum minus minimum minus maximum when the count is 3 or more, and 0
otherwise. In block 0 of a cadence the old co-add is taken as 0. A saturated
block sum sets the co-add to 2^32 - 1, which no unsaturated cadence reaches,
and the co-add saturates there too.

A co-add word is updated once a block, so it needs no forwarding. Note that
this holds only while no two entries use the same word. A co-add word of two
entries that is updated twice within five cycles keeps only the later
update.

Framers
~~~~~~~

At a camera's cadence end the stamp framer waits 8 cycles for the pipeline
to drain, then walks the entries in order. For every started stamp entry of
the camera it reads words 0 and 1 from port 0 of the stamp table, reads each
co-add word through port 1 of the co-add bank in a cycle that the cosmic
stage leaves free, sends it if the entry is pending, and clears it. Cadence
ends of several cameras are queued in the order in which they occur. The
framer has until the same camera's next co-add write, ten frames later, and
sets the stamp overrun flag if the east port holds it beyond that.

At a camera's frame end the guide framer sends one packet for each pending
guide entry of the camera from the half of the guide memory that the frame
wrote. The camera's next frame writes the other half, and the frame after
that overruns the half if its readout has not finished.

Both streams leave the block through a two-entry skid buffer whose outputs
come straight from flip-flops. ``stamp_ready`` and ``guide_ready`` feed only
that buffer. The CRC is computed 32 bits a cycle by ``crc16``. The packet
formats are in the interface specification, section Packets.

Register port
~~~~~~~~~~~~~

The host side raises a request level one ``host_clk`` cycle after it sees
``reg_req``. The register file synchronises it into ``core_clk``, captures
``reg_write``, ``reg_addr`` and ``reg_wdata`` directly from the ports,
performs the access and raises a done level, which is synchronised back and
raises ``reg_ack``. The address and data are not synchronised. The host
holds them from ``reg_req`` to ``reg_ack``, and the synchroniser adds two
core cycles before the capture. Their paths to the capture flip-flops must
therefore be bounded to less than one core period.

Memories
--------

All eight macros are sky130_sram macros with one read-write port (port 0)
and one read port (port 1). Both ports of every macro are clocked by
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - instance
     - macro
     - contents
     - port 1
     - port 0
   * - ``u_stamp_table``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 256 entries of two words
     - loader
     - host access, then stamp framer, then guide framer
   * - ``u_sum_bank0``, ``u_sum_bank1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - sum words
     - accumulator read
     - accumulator write
   * - ``u_minmax_bank0``, ``u_minmax_bank1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - min/max words
     - accumulator read
     - accumulator write
   * - ``u_coadd_bank0``, ``u_coadd_bank1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - co-adds
     - cosmic stage, then stamp framer
     - cosmic-stage write, then framer clear
   * - ``u_guide``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - two halves of 256 pixels
     - guide framer
     - guide store, 16-bit writes by byte mask

Inputs are sampled at the rising edge. Read data appears after the falling
edge of the same cycle, which gives a read half a cycle to reach its capture
register. A read and a write of one address sampled at the same edge return
undefined read data. On the stamp table a host write therefore waits one
cycle when the loader's next read has the same address.

The pins of a 512x32 macro are on all four edges. ``dout1``, ``clk1`` and
``addr1[1:0]`` are on the top edge, ``addr1[6:2]`` and ``csb1`` on the right
edge (``addr1[6:2]`` within 100 um of the bottom), and ``addr1[8:7]``,
``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]`` on the bottom edge.
``addr0[8:2]``, ``clk0``, ``csb0`` and ``web0`` are on the left edge near
the bottom. The 256x32 macro has ``clk0`` and ``addr1[7:4]`` on its bottom
edge. The read-data edge faces the logic, and the read address and write
data reach the macro around its sides.

Flip-flops that drive a macro pin have no asynchronous reset. Their enables
come from reset flip-flops, and the next clock edge during a core reset
makes the macro idle. An asynchronous clear could otherwise change ``csb0``,
``web0`` or an address inside the macro's setup and hold window and write a
wrong word into the stamp table, which no reset clears. RTL simulation
cannot show this race. The rule is kept by construction and must be checked
on the netlist.

The macros come with a typical Liberty model only (tt, 1.8 V, 25 C). Every
figure below that involves a macro's timing uses that model at the slow
corner and is an estimate. Because the model allows only 0.028 pF on
``dout0`` and ``dout1``, each read-data bit is buffered next to its pin. It
also sets a 0.04 ns transition limit on the address and mask pins, which no
kit cell can meet.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (``sdfrtp`` with reset, ``sdfxtp``
without) in eight chains, which are stitched by location after global
placement. A chain changes clock domain only through a lockup latch, starts
and ends on ``core_clk`` flip-flops, and does not end on the first stage of
a synchroniser. Chains are ordered so that a chain leaves each skew group
once, because a hop out of an early group is hold-critical. ``scan_out`` is
tied to 0 in the RTL until the chains are stitched.

Clock gates are ``sdlclkp`` cells behind ``clock_gate``. They gate the
window sets and the FIFO storage, and ``scan_en`` enables them in shift.

Clock tree and skew schedule
----------------------------

The tree of ``core_clk`` is built to a common mean arrival at the ordinary
registers. The groups in the table below are scheduled at an offset from
that mean: each memory (``clk0`` and ``clk1`` together), and the
accumulator's capture and result registers. A memory clocked early gains
read time and costs its write data and read address the same. The offsets
are chosen from the placed slacks of the read, loop, address and write-data
paths, and they are all 0 until those slacks have been measured. A negative
offset is early.

The flow reads this table. The first column names a memory instance or a
register group, and the last column gives the offset in picoseconds.

========================  ==================================================  ===========
group                     clock pins                                          offset_ps
========================  ==================================================  ===========
u_stamp_table             clk0 and clk1 of the stamp table                    0
u_sum_bank0               clk0 and clk1 of sum bank 0                         0
u_sum_bank1               clk0 and clk1 of sum bank 1                         0
u_minmax_bank0            clk0 and clk1 of min/max bank 0                     0
u_minmax_bank1            clk0 and clk1 of min/max bank 1                     0
u_coadd_bank0             clk0 and clk1 of co-add bank 0                      0
u_coadd_bank1             clk0 and clk1 of co-add bank 1                      0
u_guide                   clk0 and clk1 of the guide memory                   0
accumulator_capture       accumulator stage 2 (capture_sum, capture_minmax)   0
accumulator_result        accumulator stage 3 (write_state and its tag,       0
                          address and enables, and the forwarding copies)
========================  ==================================================  ===========

The clock limits are these:

* Every group arrives within 150 ps of its offset at the slow corner.
* Insertion delay is at most 3.5 ns, offsets included.
* Skew among the registers of one domain outside the groups is at most
  0.6 ns.
* Hold buffers take under 8% of the standard-cell area.

No offset can help the one-cycle accumulator loop, which starts and ends in
the result group. An early group makes its short paths into ordinary
registers, and the scan hops out of it, hold-critical at ff_n40C_1v95.
Registers on port paths stay at the mean arrival, because the port budgets
are counted from it. Because every tree runs from the one test clock in
shift mode, the camera and host trees are balanced to the insertion delay of
the core tree.

The arrivals of every group at both corners are reported with the routed
layout. None has been measured yet.

Floorplan
---------

Utilisation is the area of standard cells and macros over the core area, 45%
at the first placement. The core is derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - seven 512x32 macros, 683.1 x 416.54 um
     - 7 x 284,538 = 1,991,769 um2
   * - one 256x32 macro, 479.78 x 397.5 um
     - 190,713 um2
   * - macros
     - 2.18 mm2
   * - standard cells, about 37,000 with scan
     - about 0.50 mm2
   * - core at 45%
     - (2.18 + 0.50) / 0.45 = 5.96 mm2
   * - core at 1.4 to 1
     - 2,889 um wide and 2,063 um tall

The cell area follows from the registers that dominate the design. The
window sets hold 4 cameras x 2 sets x 16 windows x 46 bits = 5,888 bits, the
entry state 256 x 13 bits = 3,328, and the FIFOs 4 x 16 x 21 = 1,344. With
the pipelines, counters and framers this is about 11,500 scan flip-flops at
26 to 31 um2, or 0.31 mm2, and the remaining 25,000 or so cells at about
7.5 um2 add 0.19 mm2. The die is sized again from the first synthesis.

Every macro edge faces a channel of at least 40 um, since the macros block
met1 to met4 and carry pins on every edge, and macros stand 60 um apart. The
six accumulator memories stand in two rows of three in the east part of the
core, 40 um in from the north, south and east core edges. Columns from west
to east are sum, min/max and co-add, with bank 0 in the north row and bank 1
in the south row. The north row is mirrored (MX) and the south row is R0, so
that every read-data edge faces the band between the rows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - position on the 2,889 x 2,063 um core
     - derivation
   * - co-add column, left edge x = 2,166 um
     - 2,889 - 40 - 683.1
   * - min/max column, left edge x = 1,423 um
     - 2,166 - 60 - 683.1
   * - sum column, left edge x = 680 um
     - 1,423 - 60 - 683.1
   * - south row, y = 40 to 457 um
     - 40 + 416.54
   * - north row, y = 1,607 to 2,023 um
     - 2,063 - 40 - 416.54
   * - band between the rows, 1,150 um tall
     - 1,607 - 457
   * - west strip, 680 um wide
     - left edge of the sum column

The read data, the capture registers, the forwarding loop and the result
registers sit in the band between the sum and min/max columns. The result
reaches ``din0`` on the far edge of each macro through the 60 um channel and
the edge channel, which its full cycle allows. The cosmic stage and the
stamp framer sit at the east end of the band, beside the co-add column and
the east pins.

The west strip holds the camera ingest along the west edge, the matcher and
the loader. The stamp table stands in it at mid-height (y = 690 to
1,373 um), turned a quarter turn to 416.54 um wide, with its read-data edge
facing the loader (R90 or R270, as the loader's side requires). The guide
memory and the guide framer stand in the north-west corner (x = 40 to
520 um, y = 1,626 to 2,023 um) beside the north pin window. The register
block and the pins of the register port, ``host_clk`` and scan are on the
south edge, west of the south row.

``core_clk`` enters on the south edge below the channel between the sum and
min/max columns, near x = 1,393 um. Its trunk runs 1.03 mm north through
that channel to the root in the middle of the band. From a south-west entry
the farthest clock pins would be about 4 mm away, which leaves no room under
the insertion limit.

Signals are routed on met1 to met4. Power is a met4 and met5 grid. Met5
straps cross every macro and join its met4 supply pins, and the block's
supply pins are on met5, where the chip grid joins. Static IR drop is at
most 3% per rail, 54 mV at tt_025C_1v80, with 3 mW assumed for each macro.

Budgets
-------

Each path budget below is the period less 0.4 ns of uncertainty, less what
the path needs. Cell delays are read from the kit's ss_100C_1v60 Liberty at
typical loads. Buffered wire is taken at about 0.4 ns/mm at the slow corner.
Macro delays come from the typical model only. Every figure in this section
is an estimate until placed timing replaces it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - path
     - arithmetic
     - margin
   * - memory read, falling edge to capture
     - 6.667 - 0.4 = 6.27 ns available. Read 0.53, buffer at the pin 0.25,
       1 mm across the band 0.40, bank select 0.70, setup 0.50 = 2.38 ns.
     - 3.9 ns, plus the memory's early offset. It must cover the macro's
       unknown slow-corner read delay.
   * - accumulator loop, result to result
     - 12.93 ns available. Clock to Q 0.75, operand select 0.60, 20-bit
       prefix add in five carry levels 2.60, saturation 0.50, setup 0.50,
       local wiring 0.50 = 5.45 ns. A ripple adder would take 20 x 0.81
       = 16.2 ns.
     - 7.5 ns. Offsets cannot change it.
   * - stage 0 to ``addr1`` and ``csb1``, around the macro
     - 12.93 ns available. Clock to Q 0.75, up to 1.1 mm to the pins on the
       right and bottom edges 0.45, macro setup 0.10 = 1.30 ns.
     - 11.6 ns, less the memory's early offset.
   * - result to ``din0``, ``addr0`` and ``csb0``
     - 12.93 ns available. Clock to Q with forwarding load 0.80, up to
       1.5 mm through the channels 0.60, macro setup 0.10 = 1.50 ns.
     - 11.4 ns, less the memory's early offset.
   * - east port, inside the block
     - 13.333 - 8.7 - 0.4 = 4.23 ns on each side, counted from the mean
       arrival. Out: clock to Q 0.75 and 0.40 to the pin. In: 0.30 from the
       pin, two gates 0.60, setup 0.50.
     - 3.1 ns out, 2.8 ns in.
   * - north port, inside the block
     - 13.333 - 6.0 - 0.4 = 6.93 ns on each side.
     - larger than the east port's
   * - camera ports, inside the block
     - 80 - 32 - 0.4 = 47.6 ns.
     - not critical
   * - register port, inside the block
     - 20 - 10 - 0.4 = 9.6 ns on each side.
     - not critical
   * - ordinary row scan
     - A scan in progress, one scan for each other camera and the scan
       itself, 5 x 280 = 1,400 cycles, against a line of 1,536.
     - 136 cycles
   * - frame-end row 0
     - A scan in progress and four row-0 scans, 5 x 280 = 1,400 cycles,
       against a blanking of at least 1,536.
     - 136 cycles
   * - frame-end row 1
     - 1,400 and four row-1 scans, 9 x 280 = 2,520 cycles, against the
       blanking and row 0, at least 3,072. This holds only while no ordinary
       scan overtakes them (`Known weaknesses`_).
     - 552 cycles
   * - clock insertion
     - 3.4 mm from the south pin through the root to the corners of the west
       strip at 0.4 ns/mm = 1.4 ns, and four buffer levels at about 0.4 ns
       = 1.6 ns, 3.0 ns in all, against 3.5 ns.
     - 0.5 ns for late offsets
   * - hold buffers
     - 8% of about 0.50 mm2
     - about 40,000 um2
   * - throughput
     - 4 x 12.5 Mpix/s from the cameras against 75 Mpix/s
     - 25 Mpix/s

A FIFO fills only while the matcher waits for a window set. At one word
every six core cycles per camera, 16 entries cover a wait of about 96 core
cycles. The memory read has by far the smallest margin that offsets can
move, and the write-data and address paths can give it the early offset that
it needs.

Not built yet
-------------

* Every offset in the skew schedule is 0 until the placed slacks have been
  measured, and no arrival has been measured.
* The scan chains are not stitched, and ``scan_out`` is tied to 0 in the
  RTL.
* The netlist check that no flip-flop with an asynchronous clear drives a
  macro input has not been written.
* ``ROW_WINDOWS`` stays at 16 until the first synthesis gives a cell count.
* The supply pin names and the hand-off views are not yet built.
* A macro's timing at the slow and fast corners is not known, because the
  kit has only its typical model.

Known weaknesses
----------------

These were found by working cases through the design. None has a test yet.

* Row-1 scans can be overtaken. An ordinary scan goes ahead of a frame-end
  row-1 scan, and the line end of row 0 requests the scan of row 2. When all
  four cameras end a frame together and their rows 0 hold about 24 pixels or
  fewer, the row-2 scans of cameras 0 to 2 go ahead of the row-1 scan of
  camera 3. That scan then ends after 11 scans, 3,080 cycles with
  ``ROW_WINDOWS`` at 24, against its deadline of 3,072. The matcher waits
  about 8 cycles for the set, which the FIFO absorbs without losing a pixel,
  but the schedule of `Budgets`_ does not hold. At 16 the same case ends at
  2,992 cycles. Ranking each camera's first ordinary scan after a frame end
  with the row-1 scans would keep every row-1 scan within 2,520 cycles.
* The 6-bit block tag repeats every 64 blocks, and the memories hold
  arbitrary tags after power-up. A word that misses its first sample of
  exposure 0 and was last written a multiple of 64 blocks earlier, or not
  since power-up, can have its stale sum counted. A co-add word whose first
  update of a cadence is missed likewise keeps its old value when the
  cadence began without a framer pass (after an enable).
* A word that two entries use does not always get the samples of both. An
  update from an entry of another camera restarts the word, because the
  cameras' block tags differ, and a co-add word updated twice within five
  cycles keeps only the later update.
* After power-up or a scan test, entries that the host has not written hold
  arbitrary words, and their copy of camera and kind in the register file is
  not defined. Such an entry with its enable bit set starts at its camera's
  first cadence and is matched and sent.
