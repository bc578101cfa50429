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
contains eight SRAM macros, and release 2.0 synthesizes to 50,083 cells,
memories included, with ``ROW_WINDOWS`` at 8 (run synth-20). The plan's
first estimate was about 37,000, its size was corrected at RTL freeze to
44,000 and for release 2.0 to about 50,000 (see `Size`_). It
is one flat level, and the top module is ``spu``. A hardened sub-partition
would add boundary budgets without relieving any path, and a flat layout of
this size is routed in minutes.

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
bypasses so that the resets stay controllable in scan test. The host side of
the register port also receives ``core_rst_n`` through a further
``reset_sync`` and does not acknowledge while the core is in reset. What
each reset does alone, and its minimum length, are given in the interface
specification, section Resets.

The FIFO of camera N has a reset on each side. The write side is reset by
``cam_rst_nN`` and ``core_rst_n`` together, released through a
``reset_sync`` on ``cam_clkN``. The read side is cleared asynchronously
only by the core reset, through the core's ``reset_sync``. It takes
``cam_rst_nN`` as a synchronous clear from a ``sync_2ff`` on ``core_clk``
(``u_read_reset``): while the clear is high the empty output is forced
high, and each ``core_clk`` edge clears the read pointer, the third stage
of the write pointer and the first stage of the open flag. The empty
output therefore changes only at a ``core_clk`` edge or with the core
reset, and the path from the synchroniser through the empty flag into the
matcher's pick is an ordinary path of one core period, timed like any
other. The clear also holds the write side's open flag low, asynchronously,
as the read side's reset does, so the FIFO reopens only after both sides
have seen both resets released. The write side clears its pointer as soon
as the camera reset is asserted, and that pointer reaches the read side
through three stages, one more than the camera reset itself. The read side
is therefore closed, at the latest, at the edge at which the cleared
pointer could first arrive, and never takes the cleared pointer for new
words. In scan test the clear is held off and the read side takes both
resets straight from the ports.

Release 1.0 cleared the read side's open flag at once from either side's
reset, so a camera reset could make the FIFO empty between two core clock
edges while the matcher picked that camera. Release 1.1 changes this as a
functional ECO (`Release 1.1`_).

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
     - parity check and markers on ``cam_clkN``, then a 32-entry dual-clock
       FIFO of 21-bit words into ``core_clk``
   * - window loader
     - ``window_loader``
     - scans the stamp table when the matcher asks for a row, and fills one
       window set of that camera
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
     - ``block_walk``, ``cosmic_stage``
     - at each block end of a camera, walks the words of the camera's stamp
       entries and adds each word's sum minus minimum minus maximum into its
       co-add
   * - guide store
     - ``guide_store``
     - writes guide pixels into one half of the guide memory, chosen by
       frame parity
   * - framers
     - ``stamp_framer``, ``guide_framer``, ``crc16``, ``skid_buffer``
     - space packets on the east and north streams
   * - register port
     - ``reg_port``, ``reg_file``
     - four-phase handshake on ``host_clk``, registers, entry state and
       table access on ``core_clk``
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - the only modules that instantiate a macro, a clock gate or a
       synchroniser

The matcher takes one word from a non-empty FIFO in every core cycle. The
cameras offer at most 4 x 12.5 = 50 Mpix/s against 75 Mpix/s of pipeline
capacity. The FIFOs therefore stay nearly empty, and nothing downstream of
the matcher can stall.

The matcher has three stages. The pick stage chooses, round robin, a camera
whose FIFO holds a word and whose current window set is loaded, and pops the
word. The round robin looks at the cameras in ascending order, wrapping from
3 to 0, and starts after the camera picked last, so cameras whose words wait
in the same cycles are served in turn. The core reset clears the record of the camera
picked last to camera 0, so camera 1 has the first turn after it. The compare stage compares the pixel's column with every slot of the
camera's current set and keeps the lowest slot of each kind. The address
stage forms the stamp word and guide pixel addresses, adds the exposure
state, and registers the pixel token. The token carries the pixel, its
camera, a stamp hit with the stamp word address and entry, a guide hit with
the guide pixel address, and the exposure state that the accumulator needs.
The accumulator and the guide store take the same token, and the cosmic
stage compares its stamp word address with the word that it walks.

The frame end, block end, cadence end and cadence start of a camera are
pulsed when its
frame-marker word leaves the address stage. The camera's frame and cadence
counts step one cycle later, so the pulse cycle still holds the numbers of
the period that ended, and the camera is not picked in the cycle after its
frame end.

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

After the release of a camera's reset or of the core reset, and after a FIFO
overflow, the ingest drops every pixel until it sees a frame marker. In
place of that marker it writes a cut notice, a word with the cut, line and
frame bits set and data 0, which is never a pixel. The matcher ends the
camera's frame at the notice, in the frame blanking, so the loader fills
rows 0 and 1 before the next frame starts. A frame that the ingest drops
from its first pixel therefore still counts as one cut exposure, with no
samples, and blocks and cadences keep their places. Had the cut been marked
on the next frame's first pixel instead, the row-0 scan could start only
when that pixel arrived, the FIFO would overflow within 174 core cycles
and every later frame would be lost as well.

A frame marker that finds the FIFO closed or full, or that comes while a
notice is owed, is owed a notice. The ingest counts the notices owed in 8
bits, held at 255, and writes one in every camera cycle in which the FIFO
has room, so every frame whose marker came while the FIFO was full still
counts as one cut exposure. A pixel that comes while a notice is owed is
dropped, and so is the rest of its frame, which ends with a notice of its
own at its marker. The longest hold, a walk of 256 entries of 1,024 words
on the same words, lasts about 262,000 cycles or 170 frames
(`Cosmic-ray stage`_), so the count does not reach 255. The notices enter
the FIFO a camera cycle apart, and the matcher takes each only when the
row-0 window set of the frame that it ends is loaded, so their frame ends
come one row-0 scan apart (at least 263 cycles). The guide framer takes
each only if it is done with the previous one by then (`Framers`_).

The camera inputs pass two flip-flops without reset, as deep as the reset
synchroniser, before the ingest's input register. A frame marker sampled in
the first camera clock after a reset ends therefore reaches the ingest as it
leaves reset, and counts as the marker that it waits for. This adds three
camera clocks of latency.

Windows and the loader schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stamp table holds 256 entries of two words (the interface specification,
section Stamp table). Word 0 decides whether an entry is active on a row,
and word 1 gives its columns and base address. Each camera has two window
sets of ``ROW_WINDOWS`` slots. The current row is matched against one set
while the loader fills the other. Each slot is a register bank behind its
own clock gate, which opens only when the loader writes the slot.

The matcher handles one pixel a cycle, so it has one bank of
``ROW_WINDOWS`` comparators. A select by the pixel's camera and current set
brings that set's slots to the comparators. ``ROW_WINDOWS`` is the sizing
parameter of the block, accepted from 8 to 24. It is set to 8, the value
nearest the first estimate of 37,000 cells (see `Size`_). Throughput does not depend
on it.

A scan reads word 0 of every entry and word 1 of the entries that are active
on the requested row, one word a cycle on port 1 of the stamp table, and a
word-1 read goes ahead of the next word-0 read. With 7 cycles of pipeline
from the first read to the last slot write, a scan takes at most 263 +
``ROW_WINDOWS`` cycles, 271 at 8. An entry is active when its word 0 is
enabled, matches the camera and covers the row, and its started flag is set.
A row with more active windows than ``ROW_WINDOWS`` keeps the
lowest-numbered entries.

The set and its overflow are taken when the loader scans the row, up to two
line times ahead of it. A host write that lands after the scan does not
change that row. The loader reports an overflow at once, and the matcher
keeps it with the camera and set. The camera's window overflow flag and the
frame's overflow flag are raised only when the row's first pixel is taken
while the camera processes, the frame is not stopped and the row lies within
the programmed height. The stamp's overflow quality flag is set by the
loader at the scan itself (`Known weaknesses`_).

An ordinary scan is requested at a line end and must be complete before the
first pixel of the row after next reaches the matcher. A line takes at least
256 camera clocks, or 256 x 80 / 13.333 = 1,536 core cycles. At a frame end
the matcher asks for two scans for the camera: row 0 into the set used next,
and then row 1 into the other set.

Scans are served in this order, and among equal requests the lowest camera
first:

1. frame-end scans of row 0,
2. ordinary next-row scans,
3. frame-end scans of row 1.

A scan that has begun is finished before another starts. The worst cases are
derived in `Budgets`_. The matcher compares pixels only with a loaded set.
If a set is late, the matcher does not pick that camera and leaves the pixel
in its FIFO, and an assertion checks that no pixel is compared with a set
that has not been loaded.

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
counted.

A camera's block ends at the frame end of its exposure 9, and at the frame
end at which the camera stops processing (`Starting and stopping`_),
whatever its exposure. The block end is a matcher event of the camera, like
the frame end that carries it, and it holds the ended block's tag, whether
it was block 0 of its cadence, and whether the cadence ends with it. At the
block end the cosmic stage walks every word of the camera's stamp entries
(`Cosmic-ray stage`_). A word that holds samples of the ended block adds sum
minus minimum minus maximum to its co-add when its count is 3 or more, and
nothing with fewer. A word that holds no sample of the ended block adds
nothing. A count below the expected one (10, or 20 for a binned word that
covers two columns) sets the stamp's dropped flag, and a word without a
sample of the block counts as 0. The block therefore ends for every word of
the camera at the same frame end, whether or not the word had its last
sample.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` holds a global enable and one enable for each camera. Both are
cleared by the core reset, and they gate the loader, the accumulator and
the guide framer. The memories hold arbitrary data after power-up or a scan
test, and none of it is sent before the host has enabled the block. The
block-end walk and the stamp framer finish a cadence that has ended
whatever the enables are, since only entries that the host has written and
that have started since the core reset can be pending.

The register file keeps in flip-flops, for each entry, a written, an
armed, a started and a send-pending flag, the quality flags of the current
cadence and of the cadence being sent, and a copy of the entry's camera and
kind. A host write to word 0 sets the written flag to the word's enable bit
and updates the copy. Any accepted write to either word clears the armed
and started flags. After an accepted write to word 1 the register file
reads word 0 of the entry on port 0 of the stamp table before it
acknowledges the access, and arms the entry from both words. A guide entry
is armed if it is written. A stamp entry is armed only if it is written
and has at least one word and at most 1,024, that is a height and a width
of 1 or more and height x words per row of 1,024 or less. Only an armed
entry can start. An entry is therefore matched with both of the words that
the host wrote last, in that order, and never with one new word and one
old: the write to word 0 disarms it, and the write to word 1 arms it from
the table as it then stands. An entry that the host has not written since
the core reset, or wrote with its enable clear, is never matched or sent.
The core reset clears the written, armed, started, pending and quality
flags, but not the camera and kind copy, which follows the table.

Arming from both words costs a flag for each entry and one port-0 cycle
for each write to word 1. Release 2.0 armed an entry at the write to word 0
alone, so a cadence start between the host's two writes could start the
entry with the new word 0 and the old word 1.

A stamp entry starts at its camera's next cadence start. A guide entry starts
at its camera's next frame start. The first frame processed after an enable
starts a cadence, so both kinds start there too. An entry is therefore
accumulated and sent only for whole periods.

A camera stops processing at a frame end at which its enables are found
clear. That frame end ends the camera's block and its cadence, with no
cadence start, whatever the exposure. The partial block is walked into the
co-adds like any other, and the cadence's packets are sent with that
cadence's number and its quality flags. A camera that is disabled in the
frame that ends its cadence therefore sends that cadence's packets as if it
had gone on. Release 1.1 and earlier left the cadence of a stopped camera
unsent, and a stop at the cadence's last frame gave a cadence end without
a start, whose packets waited until the next enable.

At a camera's cadence end that the stamp framer takes, every started stamp
entry of that camera becomes pending, before new entries start. At a frame
end that the guide framer takes the same happens to the camera's started
guide entries. A cadence end that the stamp framer skips and a frame end
that the guide framer does not take (`Framers`_) leave every pending flag
as it is, so an entry that has started since the last end taken waits for
the next one. The framers read the geometry of pending entries only.
Because a host write to a pending entry is refused, the geometry cannot
change while a packet is built from it (the interface specification,
section Started entries). The quality flags of a cadence are copied for the
stamp framer 8 cycles after the cadence end, as before the loader's scans
of the next frame can set an overflow flag. The walk of a cadence's last
block runs after that copy, and sets its dropped and saturated flags in the
copy, not in the flags of the new cadence. A stop's cadence end that waits
for the framer (`Cosmic-ray stage`_) sets its entries pending and copies
their flags only when it is queued, so the cadence being sent keeps its
own.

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
the saturation and min/max selection. The tag compare of the memory
operand starts at the capture register and is not in the loop, but the path
from stage 2 into the result through it has less slack than the loop
(`Budgets`_). Binned stamps send two consecutive pixels to one word, which
this forwarding serves back to back.

The cosmic stage's walk uses the pipeline in slots that no token uses. At
an edge at which no stamp token enters stage 0, stage 0 may register the
walk's address instead. Stage 2 captures the walk's sum and min/max words
like a token's. Stage 3 takes no operand from them and forwards nothing from
the slot, and registers the walk's cleared sum word, which the sum bank
writes at E4. The min/max word is not written. The stage-3 registers keep
driving the memory pins directly, and the walk's bits are part of the
``accumulator_result`` group. A token never waits for the walk, so the loop
and its forwarding are those of a pipeline without it.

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

The cosmic stage ends blocks. At each block end of a camera it walks the
camera's stamp entries in entry order, and for each entry every word from
``base`` to ``base`` + height x words per row - 1, modulo 1,024. A started
stamp has 1 to 1,024 words (`Starting and stopping`_), so a walk meets no
word of an entry twice. Without that rule an enabled stamp of height or
width 0 cost the walk two table reads for no word, and an entry of more
than 1,024 words was walked in full, up to about a million cycles. The
sequencer is ``block_walk``, and ``cosmic_stage`` holds the co-add
arithmetic and the co-add ports. At a block end that ends the cadence the
walk takes the camera's started stamp entries that are pending. These are
the entries of the cadence that ended, or, at a cadence end that the stamp
framer skips (`Framers`_), the entries of the previous cadence that the
framer has still to send, whose packets then carry the co-adds of this
walk. At any other block end it takes the camera's started stamp entries.
Entries that start with the next cadence are therefore never walked for a
block that they did not see. The walk runs whatever the enables are.

Block ends are queued by camera in the order in which they occur. They come
with the frame-marker word as it leaves the matcher's address stage, one in
a cycle, so block ends of several cameras are a cycle or more apart. A walk
starts 8 cycles after its block end, when the accumulator has written the
frame's last samples. The register file gives the walk the next entry to
take from a search over sixteen entries a cycle. The walk reads word 0 and
word 1 of that entry on port 0 of the stamp table while it walks the words
of the entry before, so an entry costs the larger of its word count and two
cycles. The entry's geometry counts only if the entry is still started when
both words have arrived, since a host write between the two reads clears
the flag.

The matcher does not pick a processing camera whose block end is queued
or being walked, and leaves its words in the FIFO, as it does while a
window set is late. A camera whose block end came from a stop is not
processing, makes no tokens and is not held: its frame ends must come on
time, since the row-0 scan of the first frame after a re-enable is asked for
at the frame end before it. No pixel of the camera's next frame therefore reaches a word before
the walk has ended it, and the walk never meets a token of its own
camera. A walk can outlast the frame blanking. The camera's first pixels
then wait in its FIFO, whose 32 words cover 174 cycles more, and the matcher
takes them when the walk ends. Every walk of a layout that the interface
allows ends within that (`Budgets`_), so no frame is cut. Entries that
share words can make a walk much longer: 256 entries of 1,024 words each
on the same words are all armed and take about 262,000 cycles, which hold
that camera and every camera whose block end is queued behind it, and
their frames are cut with the FIFO overflow flag.

Each word is read from its bank's sum, min/max and co-add memories in one
cycle, at an edge at which no stamp token enters the accumulator's stage 0
(`Accumulator pipeline`_). The walk's address takes stage 0 at that edge,
the sum and min/max words are captured by the accumulator's stage 2
registers, and the co-add by the cosmic stage's own capture register. The
word holds a sample of the ended block if its tag equals the ended block's
tag and its count is not zero. Its update is then sum minus minimum minus
maximum with a count of 3 or more, and 0 with fewer. A saturated sum sets
the co-add to 2^32 - 1, which no unsaturated cadence reaches, and the
co-add saturates there too. In block 0 of a cadence the old co-add is
taken as 0, so the co-add memory needs no clearing pass. Counting from E0,
the edge at which the walk's address enters stage 0, sum minus minimum
minus maximum is registered at E3 and the new co-add at E4, and the co-add
bank writes it at E5. The walk is the only writer of that port.

The walk writes every word that it walks back to the sum memory with count,
sum and saturated bit cleared, through the stage-3 registers at E3, so the
sum bank writes it at E4. No token uses stage 3 in that slot, because none
entered stage 0 at E0. A word that a walk has ended never counts again,
however many blocks later its tag comes round, and a word that holds
another block's samples, or nothing, is cleared at its first walk.

After every core reset the walk clears all 1,024 sum words in the same way,
one a cycle, and the matcher takes every camera's enables as clear until
that is done. The accumulator is idle then, since no camera can be
processing. No word of a started entry therefore holds a count from before
the reset, from power-up or from a scan test.

A word's expected count is 10, or 20 for a binned word that covers two
columns. The last word of a row of a binned stamp with an odd width covers
one column and expects 10. The walk sets the entry's dropped flag for a
count below the expected one, with a word that holds no sample of the block
counted as 0, and the saturated flag for a saturated sum. After the last
entry the walk reports the camera's block end as done. At a cadence end the
stamp framer waits for that report (`Framers`_).

A stop (`Starting and stopping`_) can come one frame after a cadence end,
while the framer is still sending that cadence from the same co-adds. A
block end from a stop is therefore held aside until the framer has sent the
camera's previous cadence, and only then queued. The camera is not
processing, so the wait loses nothing, and the matcher takes its enables as
clear until that walk is done. A normal block end comes ten processed
frames after the cadence end and is queued at once (`Framers`_).

A co-add word is written once a block, so it needs no forwarding. This holds
only while no two entries use the same word, and the interface specification
leaves the outcome for such words open.

Framers
~~~~~~~

The stamp framer sends a camera's packets at each cadence end of the
camera, once the cosmic stage has reported the walk of the cadence's last
block as done. It takes the camera's pending stamp entries in entry order.
For each it reads words 0 and 1 from port 0 of the stamp table, sends the
headers, reads each co-add word through port 1 of the co-add bank in a
cycle that the cosmic stage leaves free, and sends it. Word 2 carries the
cadence number that the matcher held at the cadence end. The framer no
longer clears co-adds, because the walk of block 0 writes every word
without reading it, and a cadence start alone (the first after an enable)
needs no walk of the framer. Cameras are queued in the order in which their
walks finish, and a camera whose packets have not all been sent is not
queued again. The framer has until the same camera's next co-add write, the
walk of the next cadence's block 0 ten processed frames later, and sets the
stamp overrun flag if the east port holds it beyond that. A cadence end of
a camera whose previous cadence the framer has queued and not yet finished
is skipped. It is not queued, the framer keeps the number of the cadence
that it sends, and the register file, which sets the pending flags only at
the cadence ends that the framer takes, leaves them as they are. The walk
of the skipped cadence's last block therefore takes only the entries still
to be sent (`Cosmic-ray stage`_), and the entries of the skipped cadence
become pending at the camera's next cadence end that the framer takes.

At a camera's frame end the guide framer sends one packet for each pending
guide entry of the camera from the half of the guide memory that the frame
wrote. The camera's next frame writes the other half, and the frame after
that overruns the half if its readout has not finished. Frame ends are
queued 8 cycles after they come, when the pipeline has written the frame's
last guide pixels, in the order in which they come. For each, the register
file filters the camera's pending guide entries sixteen entries a cycle, as
it filters the stamp entries for the block-end walk. In one cycle the
framer registers the hits of a group of sixteen entries, and in the next it
takes the lowest hit or, when none is left, moves on to the next group. For
each hit it reads words 0 and 1 of the entry on port 0 of the stamp table,
forms the pixel count by shifts and adds over the bits of the width, sends
the four header words, reads the data words from the guide memory and sends
one every four cycles, and sends the trailer. A frame end therefore takes
33 cycles of the framer, one to start and two for each of the 16 groups,
and each packet 13 + b + 4 x n cycles more, where b is the number of bits
in the width and n the packet's data words (`Budgets`_). A camera's frame
end is not taken again until its search is done, so no entry of the camera
becomes pending while the hits of a group wait in the framer.

A camera's frame end is taken unless the framer is still busy with the
camera's previous frame end, from the cycle after that one was taken up to
and including the cycle after its search has passed group 15 (entries 240
to 255). Words that still wait in the output buffer then no longer count.
A frame end that is not taken is not queued, and the register file, which
sets the guide entries pending only at the frame ends that the framer
takes, leaves the pending flags as they are. That frame's guide packets are
not sent, and it is a lost guide frame. The guide framer counts lost
frames for each camera in an 8-bit count, which the host reads in
``GUIDE_LOST``, and sets a lost flag for the camera. When the camera's next
frame end is taken, the flag is copied with that frame's other flags, so it
reaches bit 7 of the frame flags of that frame's packets, where the
attitude-control neighbour sees it, and the flag clears. A frame that is
waiting or being read out when a later one is lost therefore keeps its own
flags. The matcher reports the frame ends of a processing camera only, so
only those are taken or counted. A frame end is counted as lost whether or
not the camera has guide entries, because the framer learns of pending
entries only by its search. The count wraps from 255 to 0, and the core
reset clears the counts and flags. A camera reset alone changes neither.

The cosmic stage's walk and both framers read port 0 of the stamp table
through a capture register beside the macro, so the data arrives three
cycles after the grant. Both
streams leave the block through a two-entry skid buffer whose outputs come
straight from flip-flops. ``stamp_ready`` and ``guide_ready`` feed only that
buffer. The CRC is computed 32 bits a cycle by ``crc16``. The packet formats
are in the interface specification, section Packets.

Register port
~~~~~~~~~~~~~

The host side raises a request level one ``host_clk`` cycle after it sees
``reg_req``. The register file synchronises it into ``core_clk``, captures
``reg_write``, ``reg_addr`` and ``reg_wdata`` directly from the ports,
performs the access and raises a done level, which is synchronised back and
raises ``reg_ack``. The address and data are not synchronised. The host
holds them from before ``reg_req`` rises until ``reg_ack``, and they are
captured two core clock edges after the request has passed a ``host_clk``
register and its synchroniser. Their paths from the ports into ``core_clk``
are therefore bounded at two core periods, 26.666 ns.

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
     - host access, then the cosmic stage's walk, then stamp framer, then
       guide framer
   * - ``u_sum_bank0``, ``u_sum_bank1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - sum words
     - accumulator read, then the walk's read
     - accumulator write, and the walk's write-back in its own slot
   * - ``u_minmax_bank0``, ``u_minmax_bank1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - min/max words
     - accumulator read, then the walk's read
     - accumulator write
   * - ``u_coadd_bank0``, ``u_coadd_bank1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - co-adds
     - the walk's read, then stamp framer
     - the walk's write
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
cannot show this race, so the rule is checked on the netlist. The check
(``make check-memory-pins``) traces every data, address, mask and control
pin of every macro back through buffers and inverters and fails unless it
ends on a flip-flop without an asynchronous clear or set, or on a tie cell.
On the placed netlist it passes with 454 pins on 8 macros. It fails on its
test case, in which one address bit of the guide memory comes from a
flip-flop with an asynchronous clear.

The macros come with a typical Liberty model only (tt, 1.8 V, 25 C). Because
the model allows only 0.028 pF on ``dout0`` and ``dout1``, each read-data bit
is buffered next to its pin. It also sets a 0.04 ns transition limit on the
address and mask pins, which no kit cell can meet.

Corner factors
~~~~~~~~~~~~~~

The constraints scale the typical model to each corner. The macros'
periphery (address registers, decoders, word-line drivers and output
drivers) is built from the same devices as the standard cells, so the ratio
of a standard cell's delay at a corner to its delay at tt_025C_1v80 stands
in for the macro's own. ``flow/memory_factors.py`` reads the ratios from the
kit's Liberty files. Each combinational cell is read at 13 fF, the middle of
the typical tables, with the input slew that the same cell gives at that
corner, as in a chain of like stages. Rise and fall are added, because the
edges alternate along such a chain. The flip-flop's clock-to-output, setup
and hold are read with clock and data at the slew of a buffer chain. Setup
and hold are taken per edge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - cells
     - kind
     - ss_100C_1v60 / tt
     - ff_n40C_1v95 / tt
   * - inv_2, inv_4, nand2_2, nand3_2, nor2_2, buf_4, buf_8
     - delay
     - 1.75 to 2.04
     - 0.64 to 0.69
   * - dfxtp_1, clock to output
     - delay
     - 1.99
     - 0.64
   * - dfxtp_1, setup (rise, fall)
     - check
     - 2.39, 2.45
     - 0.54, 0.64
   * - dfxtp_1, hold (rise, fall)
     - check
     - 2.32, 1.98
     - 0.56, 0.75

At the slow corner the macro takes the largest ratio and at the fast corner
the smallest, each widened by the 10% that sign-off asks of a typical-only
view. On the side that a corner cannot reach, the typical model with that
10% stands. A negative hold time is scaled by the same factor, so a smaller
factor demands more. Sign-off reads a hold check derate under 1 as relief,
so the constraints add the difference to the hold uncertainty at the
memories' clock pins instead: 0.028 ns at ff_n40C_1v95 and 0.006 ns at the
other corners, on top of the 0.05 ns of every clock. An uncertainty set on
a pin replaces the clock's there for setup as well, so the same pins are
given the clocks' 0.4 ns setup uncertainty. ``make check-uncertainty``
reads both from the timing of each memory port's chip select in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - late delay
     - early delay
     - setup check
     - hold check
   * - ss_100C_1v60
     - 2.24
     - 0.90
     - 2.69
     - 0.90
   * - tt_025C_1v80
     - 1.10
     - 0.90
     - 1.10
     - 0.90
   * - ff_n40C_1v95
     - 1.10
     - 0.57
     - 1.10
     - 0.50

The read delay of 0.34 to 0.48 ns thus becomes 0.76 to 1.08 ns at the slow
corner, the setup time of 0.103 ns becomes 0.277 ns, and the hold time of
-0.056 ns counts as -0.028 ns at the fast corner. Sign-off names the corner
when it reads the constraints. The layout stages load both corners in one
session, and there the memories take the slow corner's late factors and the
fast corner's early ones.

The factors leave out what no standard cell shows: the bit cells' read
current, the sense amplifiers' timing, the long bit and word lines inside
the array, and any self-timed delay in the macro's control. These may scale
differently from logic, so every slack through a memory remains an estimate.

Scan and clock gating
---------------------

The RTL has plain flip-flops and ties ``scan_out`` to 0. After the floorplan
the flow swaps every flip-flop for its scan twin (``sdfrtp`` with reset,
``sdfxtp`` without), and after global placement it stitches eight chains by
location. The ``core_clk`` flip-flops are cut from one serpentine into eight
chains, and each other clock domain joins the chain nearest to it. A chain
changes clock domain only through a lockup latch, starts and ends on
``core_clk`` flip-flops, and neither ends on the first stage of a
synchroniser nor leaves a domain from one, since a lockup latch would then be
a second reader of that stage. ``scan_en`` reaches every scan flip-flop through a tree of
buffers. The accumulator's capture and result groups each stand together in
the order, at the place of their first register, so that a chain leaves
each scheduled group at most once: a scan hop out of an early group is
hold-critical once the group has an offset. The stitch stops if a chain
leaves a group twice.

A scan shift check (``make scan-shift``) traces the eight chains in a
gate-level netlist, from ``scan_in`` through each flip-flop's scan input and
output, lockup latches and repair buffers to ``scan_out``, and fails on a
chain that ends early, branches or leaves a scan flip-flop out. It then
shifts a pseudo-random stream through every chain in the simulator, with
one test clock on all six clock ports, ``scan_mode`` and ``scan_en`` high
and every reset released, for twice the longest chain, and fails unless each
``scan_out`` repeats its stream after the chain's length with no unknown.
``make scan-shift-negative`` ties the scan input of the middle flip-flop of
chain 3 low and must see both the trace and the shift fail. CI runs both on
the placed netlist, and ``make signoff`` on the final one.

Clock gates are ``sdlclkp`` cells behind ``clock_gate``. They gate the
window-set slots and the FIFO storage, and ``scan_en`` enables them in
shift. The clock tree stage makes every gate ``sdlclkp_4`` and lets the tree
builder copy gates, so that each copy stands beside its own cluster of
registers; the copies share the gate's enable and clock.

Clock tree and skew schedule
----------------------------

``core_clk`` enters on the south edge below the channel between the sum and
min/max columns. The tree spreads from the band between the memory rows,
where the builder puts its first level (run layout-22: 1,054 um, 1,137 um
and 1,315 um, 1,102 um, with the band from 470 to 1,675 um). Its root
buffer stands at the north end of that channel, 20 um below the band, so
that the port drives the first 0.45 mm of the wire from the pin and the
root the rest. On the port's own drive the whole wire gave 0.65 ns of slew
at ss (run layout-11), and a root beside the pin that drove all of it to
two first-level inverters gave 0.54 ns (run layout-19). The clock tree stage
stops if the root is not in that channel below the band.

The tree is built of clkinv_16 alone, to a common mean arrival at the
ordinary registers, and the builder balances every branch to the latest
one. With clkinv_8 as well, the builder padded the nearer branches with
chains of weak inverters that each drove one load, and routing slowed those
most, so they set the insertion: 3.397 ns at ss on layout-16 against
3.187 ns on the same placement with clkinv_16 alone (runs/cts.rst, section
Insertion margin). Behind each window slot's clock gate the placement
spreads the slot's 46 registers over up to 400 um, and before the tree is
built each core clock gate is copied once for each cluster of up to twelve
of its registers, and each copy stands at its cluster's centre and drives
it directly (runs/closure.rst). Clusters of eight gave a later tree on
layout-22's placement (3.443 ns, run cts-18). The builder still puts one or
two levels under a copy whose registers spread wide, and after routing
those branches were the latest of the tree (runs/cts-2.rst). Removing those
levels, so that each gate copy drove its registers itself as an
``sdlclkp_4``, took release 2.1's insertion from 3.280 to 3.195 ns at ss
(runs layout-23 and layout-24), but 52 clock pins behind such gates then
had up to 250 ps of slew at tt_025C_1v80 against the 150 ps limit (run
signoff-20), so the change was taken out again. After routing, the ECO
stage trims the core tree on extracted wires: each branch (the clock gate
above a register, or the tree cell that drives the register where there is
none) whose latest ordinary register arrives later than 3.3 ns at ss is
moved onto a nearby earlier net of the core tree, within 200 um, that has
no scheduled group below it and keeps every sink below it under 3.3 ns
once the new wire is counted at 0.2 ps per um; of the nets that bring the
branch between 20 and 250 ps under 3.3 ns, the one that brings it least far
under is kept, the latest branches choose first, and each of up to three
rounds routes the moved nets again (21 moves of 17 gates on the release
layout, run layout-33). The camera and host trees get
delay at their roots until their mean arrival is within the tolerance of
the core tree's, first on the tree stage's estimate and again on extracted
wires in the ECO stage, because the estimate reads the long core branches
low and left the small trees up to 0.22 ns early (run layout-18).

The groups in the table below are scheduled at an offset from that mean:
each memory (``clk0`` and ``clk1`` together), and the accumulator's capture
and result registers. A memory clocked early gains read time and costs its
write data and read address the same, and an early group makes its short
paths into ordinary registers, and the scan hops out of it, hold-critical at
ff_n40C_1v95. A negative offset is early.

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

Registers on port paths stay at the mean arrival, because the port budgets
are counted from it. Because every tree runs from the one test clock in
shift mode, the camera and host trees are balanced to the insertion delay of
the core tree.

Schedule
~~~~~~~~

Each offset is chosen from the slacks of the group's own paths on the routed
layout, with the memories at their corner factors (`Memories`_): read paths
from the falling edge to the capture register, read-address and write-data
paths into the memory at ss_100C_1v60, and hold into the memory at
ff_n40C_1v95. A group moves early only where a read path needs margin and its
address and write-data paths can pay for it, and stays at 0 where no path
gains. The slacks below are those of release 2.1's layout (run layout-23)
with the flow's own extraction by the kit's rules, in ns, from ``make
timing-classes`` (run classes-5). Write data is port 0 (``addr0``,
``din0``, ``wmask0``, ``csb0``, ``web0``).

==============  ==========  ============  ==========  ==========  ======
group           read setup  read address  write data  hold into   offset
==============  ==========  ============  ==========  ==========  ======
u_stamp_table   2.008       10.988        8.876       0.299       0
u_sum_bank0     3.434       10.093        9.503       0.376       0
u_sum_bank1     2.992       9.448         8.659       0.453       0
u_minmax_bank0  4.085       10.117        10.048      0.410       0
u_minmax_bank1  3.453       8.899         9.388       0.465       0
u_coadd_bank0   3.604       10.718        10.462      0.219       0
u_coadd_bank1   2.933       10.898        9.585       0.306       0
u_guide         3.914       11.422        9.651       0.161       0
==============  ==========  ============  ==========  ==========  ======

The block-end walk adds paths to four of these groups, and each lies in its
row above. Its reads of the sum and min/max memories are the accumulator's
own, through stage 0 and the capture registers. Its write-back of the sum
word is the accumulator's write from the result registers. The cosmic
stage's co-add reads (3.604 and 2.933 ns) and its co-add writes (10.462 and
9.585 ns) are the co-add rows, and the walk's and the check read's table
reads are port 0 of the stamp table (8.876 ns). For the accumulator groups
the paths are the capture of the sum and min/max reads into
``accumulator_capture`` (2.992 ns), the paths from the capture registers
into ``accumulator_result`` (1.922 ns, from ``capture_sum`` bit 22 through
the memory operand's tag compare), the one-cycle loop from
``accumulator_result`` to itself (3.938 ns, ``write_state`` bit 32 to bit
51) and the write-back from it to port 0 of the memories (8.659 ns), with
hold at ff of 0.199, 0.221, 0.164 and 0.435 ns. The release run signoff-22
repeats the classes on layout-25 with sign-off's parasitics: memory reads
2.019 ns at worst (stamp table), accumulator capture 2.961 ns, result
2.165 ns, the loop 4.156 ns over the same bits and write-back 8.660 ns,
with hold into the memories 0.159 ns at worst (guide memory).

The reasons for each group's offset are these:

* The eight memories stay at 0. Their read paths keep at least 2.008 ns at
  ss after the read delay has been scaled by 2.24, so a read about three
  times the scaled one would still be met, and the block's worst setup
  paths (0.851 ns from ``scan_in`` and 0.954 ns inside the guide framer)
  lie outside every group. An early memory would add read margin that no
  path needs, and it would take the same time from the address and
  write-data paths, which do not need it either. The hold into the
  memories at ff (0.161 ns at worst, the guide memory) would gain from an
  early clock, but it is met.
* ``accumulator_capture`` stays at 0. Its registers capture the sum and
  min/max reads of tokens and of the walk (2.992 ns) and feed the result
  stage and the cosmic stage. Moving it early would shorten the memory read
  that it captures, and moving it late would shorten the path into the
  result group (1.922 ns), which has the least slack of the two.
* ``accumulator_result`` stays at 0. The one-cycle loop (3.938 ns) starts
  and ends in this group, so no offset can change it. A late result group
  would lengthen the capture-to-result path by what it takes from the
  write-back (8.659 ns), but 1.922 ns needs nothing.

No group moves, so no short path into an ordinary register and no scan hop
out of a group changes its hold from the unscheduled tree.

The arrivals of every group at both corners are measured on the routed
layout (``make clock-report``), against the mean arrival of the ordinary
``core_clk`` registers, and written beside the hand-off views as
``spu_schedule.txt``. These are the arrivals of run layout-23, which the
release's layout-25 repeats within 1 ps (estimates, from the memories'
scaled typical view and the kit's extraction rules):

=====================  ===========  ======================  ======================
group                  offset (ps)  ss_100C_1v60 (ps)       ff_n40C_1v95 (ps)
=====================  ===========  ======================  ======================
u_stamp_table          0            -51 to -36              -14 to -12
u_sum_bank0            0            -84 to -60              -32 to -20
u_sum_bank1            0            -33 to -3               -11 to -10
u_minmax_bank0         0            -42 to -42              -15 to -12
u_minmax_bank1         0            -95 to 36               -45 to 7
u_coadd_bank0          0            5 to 11                 -6 to -3
u_coadd_bank1          0            -77 to 77               -37 to 24
u_guide                0            -115 to -83             -38 to -27
accumulator_capture    0            -66 to 49               -15 to 28
accumulator_result     0            -64 to 49               -11 to 29
=====================  ===========  ======================  ======================

Every group lies within 115 ps of its offset at ss. The core tree's mean
arrival is 2.915 ns at ss and 1.143 ns at ff, its insertion 3.280 ns and
1.255 ns, and its skew outside the groups 0.414 ns and 0.131 ns. The camera
and host trees lie within 0.12 ns of the core tree's mean arrival at ss.
Release 2.0's tree reached 3.323 ns on layout-22 and release 1.0's 3.397 ns
on layout-16 (runs/cts.rst, section Insertion margin). A test schedule of
-400, +200 and +300 ps on the placement of layout-5 (run offset-2) was met
within 102 ps, but its +300 ps group pushed the insertion to 3.601 ns, so a
group can be scheduled only a little late.

Floorplan
---------

The core is sized from the netlist that the flow places. Utilisation, the
area of standard cells and macros over the core area, is 45% at the
floorplan, with every flip-flop counted at the area of its scan twin, and the
core is 1.4 times as wide as it is tall. The figures below come from the
first placement run, which placed the netlist of run synth-3 (``ROW_WINDOWS``
at 16). With ``ROW_WINDOWS`` at 8 the cells take less area, so the same
rules give a somewhat smaller core.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - first placement run
   * - seven 512x32 macros (683.1 x 416.54 um) and one 256x32 macro
       (479.78 x 397.5 um)
     - 2,182,482 um2
   * - standard cells with their scan twins
     - 649,499 um2
   * - core at 45%
     - (2,182,482 + 649,499) / 0.45 = 6.29 mm2
   * - core at 1.4 to 1, in whole sites and rows
     - 2,968.4 um wide and 2,121.6 um tall
   * - die, with 10.12 um (22 sites) east and west and 10.88 um (4 rows)
       north and south
     - 2,988.6 um wide and 2,143.4 um tall

Every macro edge faces a channel of at least 40 um, since the macros block
met1 to met4 and carry pins on every edge, and macros stand 60 um apart. The
six accumulator memories stand in two rows of three in the east part of the
core, 40 um in from the north, south and east core edges. Columns from west
to east are sum, min/max and co-add, with bank 0 in the north row and bank 1
in the south row. The north row is mirrored (MX) and the south row is R0, so
that every read-data edge faces the band between the rows. The columns are
placed from the east edge and each left edge is rounded down to the 0.46 um
site grid. Macro top edges lie on a 6.9 um grid.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - position in the first placement run (die coordinates)
     - derivation
   * - co-add column, left edge x = 2,255.4 um
     - core east edge 2,978.5 less 40 and 683.1
   * - min/max column, left edge x = 1,512.0 um
     - 60 um west of the co-add column
   * - sum column, left edge x = 768.7 um
     - 60 um west of the min/max column
   * - south row, y = 53.5 to 470.0 um
     - 40 um above the core's south edge, raised to the top-edge grid
   * - north row, y = 1,675.0 to 2,091.5 um
     - 40 um below the core's north edge at 2,132.5
   * - band between the rows, 1,205 um tall
     - 1,675.0 - 470.0
   * - west strip, 758.5 um wide
     - from the core's west edge at 10.1 to the sum column

The read data, the capture registers, the forwarding loop and the result
registers sit in the band between the sum and min/max columns. The result
reaches ``din0`` on the far edge of each macro through the 60 um channel and
the edge channel, which its full cycle allows. The cosmic stage and the
stamp framer sit at the east end of the band, beside the co-add column and
the east pins.

The west strip holds the camera ingest along the west edge, the matcher and
the loader. The stamp table stands in it at mid-height, turned R270 to
416.54 um wide, with its read-data edge facing east to the loader (x = 50.1
to 466.7 um, y = 732.2 to 1,415.3 um). The guide memory is mirrored (MX), so
that its read-data edge faces south to the guide framer, and stands in the
north-west corner (x = 50.1 to 529.9 um, y = 1,694.0 to 2,091.5 um) beside
the north pin window. The register block and the pins of the register port,
``host_clk``, the resets and scan are on the south edge, west of the south
row.

``core_clk`` enters on the south edge in the middle of the 60 um channel
between the sum and min/max columns (x = 1,428.5 um on the fixed outline).
Its wire runs about 1.1 mm north through that channel to the tree in the
band, driven by the port for its first 0.45 mm and by the root buffer, at
the channel's north end, for the rest. From a south-west entry the farthest
clock pins would be about 4 mm away, which leaves no room under the
insertion limit.

Release 1.0 placed the pins by side in these windows, each where its first
placement put the logic behind it. The chip top routes to those positions,
so from release 2.0 on every signal pin is placed from a table of release
1.0's pins (``flow/pins.txt``, written by ``make pin-table`` from release
1.0's final DEF), and ``make check-pins`` compares a layout's pins with the
table. Release 2.0's first layout (run layout-20) had let the pin placer
move 187 of the 255 pins with the new placement.

Signals are routed on met1 to met4. Power is a met4 and met5 grid, with met4
straps at a 27.14 um pitch and met5 straps at 27.56 um. The met5 pitch is
chosen so that one power and one ground strap lie along the met4 supply
rails of the turned stamp table, which run east to west. Met5 straps cross
every macro and join its met4 supply pins, and the block's supply pins are
on met5, where the chip grid joins. Static IR drop is at most 3% per rail,
54 mV at tt_025C_1v80, with 3 mW assumed for each macro.

The floorplan check (``make check-floorplan``) holds the placed layout to
these rules: utilisation, aspect, macro orientations, read-data edges,
channels, spacing, column order, the stamp table and guide memory positions,
keep-outs around the macros, pin sides and layers, the ``core_clk`` entry,
routing layers, the scan chains and the scan enable. It passed on the first
placement run. Each of its four test cases (a macro turned back to R0, a
co-add bank moved into its edge channel, a stream pin on the wrong edge and
a scan input left open) fails for the reason that it names.

Budgets
-------

Each path budget below is the period less 0.4 ns of uncertainty, less what
the path needs. Cell delays are read from the kit's ss_100C_1v60 Liberty at
typical loads. Buffered wire is taken at about 0.4 ns/mm at the slow corner.
Macro delays come from the typical model scaled by the corner factors. Every timing figure in this
section is an estimate until placed timing replaces it. The scan figures
follow from the loader's RTL with ``ROW_WINDOWS`` at 8.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - path
     - arithmetic
     - margin
   * - memory read, falling edge to capture
     - 6.667 - 0.4 = 6.27 ns available. Read 0.48 ns typical, 1.08 ns with
       the slow corner's factor of 2.24 (`Memories`_), buffer at the pin
       0.25, 1 mm across the band 0.40, bank select 0.70, setup 0.50 =
       2.93 ns.
     - 3.3 ns, plus the memory's early offset. Measured on layout-16: 2.1 to
       3.9 ns (`Clock tree and skew schedule`_).
   * - accumulator loop, result to result
     - 12.93 ns available. Planned: clock to Q 0.75, operand select 0.60,
       20-bit prefix add in five carry levels 2.60, saturation 0.50, setup
       0.50, local wiring 0.50 = 5.45 ns. Measured on layout-22 (run
       classes-4), ``write_state`` bit 32 to bit 51: clock to Q 0.76,
       buffer and operand select 0.94, the add as synthesis mapped it (23
       cells, a full adder and then a carry chain of and-or cells) 7.15,
       saturation 0.17, setup 0.44 = 9.47 ns. The mapped add is 4.5 ns
       slower than the five levels of the RTL's prefix tree. A ripple adder
       would take 20 x 0.81 = 16.2 ns.
     - 3.38 ns measured on layout-22, 3.94 ns on release 2.1's layout-23
       (run classes-5), 4.16 ns on layout-25 with sign-off's parasitics
       (release run signoff-22). Offsets cannot change it.
   * - stage 2 to result, memory operand
     - 12.93 ns available. Measured on layout-22 (run classes-4) from
       ``capture_sum`` bit 27 (a tag bit): clock to Q 0.70, tag compare and
       memory select 1.89, operand select 0.41, add 7.15, saturation 0.17,
       setup 0.44 = 10.77 ns. This path ends in the loop's registers but
       starts in the capture group, so it is not the loop.
     - 2.09 ns on layout-22, 1.92 ns on layout-23 (run classes-5), 2.17 ns
       on layout-25 (release run signoff-22). A late
       capture group would shorten it.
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
     - 20 - 10 - 0.4 = 9.6 ns on each side. The held fields into
       ``core_clk`` have 26.666 ns (`Register port`_).
     - not critical
   * - ordinary row scan
     - A scan in progress, one scan for each other camera and the scan
       itself, 5 x 271 = 1,355 cycles, against a line of 1,536.
     - 181 cycles
   * - frame-end row 0
     - A scan in progress and four row-0 scans, 5 x 271 = 1,355 cycles,
       against a blanking of at least 1,536.
     - 181 cycles
   * - frame-end row 1
     - The worst case is camera 3 when all four cameras end a frame together
       and their rows 0 are short. The scan in progress, four row-0 scans,
       the row-1 scans of cameras 0 to 2 and the three ordinary row-2 scans
       that their short rows request all come first, 11 x 271 = 2,981
       cycles, against the blanking and row 0, at least 3,072. With
       ``ROW_WINDOWS`` at 16 the same case takes 11 x 279 = 3,069 cycles.
     - 91 cycles (3 at 16). The plan's bound of 2,520 cycles is not met.
   * - clock insertion
     - About 3.6 mm from the south pin through the root to the west
       corners of the core at 0.4 ns/mm = 1.4 ns, and four buffer levels
       at about 0.4 ns = 1.6 ns, 3.0 ns in all, against 3.5 ns.
     - 0.5 ns for late offsets
   * - hold buffers
     - 8% of the standard-cell area, 473,449 um2 before the scan swap
       (run synth-3-w8)
     - about 37,900 um2, somewhat more with scan flip-flops
   * - throughput
     - 4 x 12.5 Mpix/s from the cameras against 75 Mpix/s
     - 25 Mpix/s
   * - block-end walk, four cameras ending blocks together
     - Block ends come a cycle or more apart, and the walks run one after
       another. The cameras are in their frame blanking, so no token takes
       a slot. Drain 8, entry searches 4 x 16 = 64, pipeline fill 4 x 6 =
       24, and the entries. An entry takes the larger of its word count and
       2, so 1,024 words in 256 entries of one word or more take at most
       1,024 + 255 = 1,279 cycles (255 single-word entries and one of 769
       words). Host accesses go ahead of the walk's table reads and delay it
       only while it waits for them, through the 510 cycles of single-word
       entries. The costliest is a write to word 1 that meets the loader's
       read of its address: three port-0 cycles (the write, a cycle in
       which it waits, and the check read), at best every 21 core cycles
       of the four-phase handshake, so 3 x 510 / 18 = 85 cycles. In all
       1,460 cycles.
     - 76 cycles against the blanking of 1,536, and 240 against the
       1,700 that the blanking and the FIFO give
   * - block-end walk, one camera while three stream
     - The three streaming cameras give at most one stamp token every 2
       cycles together, so the walk gets at least every other slot. A
       camera that streams for T cycles fills T / 12 binned words, so the
       three take T / 4 words. Each streaming camera needs an entry, so
       camera 0 has one entry of L words and 252 single-word entries, and
       the others stream through the large entry's 2L cycles: 252 + L + L /
       2 words of 1,024 give L = 514. Drain 8, search 16, fill 6, 2 x 514 =
       1,028 for the large entry, 2 x 252 = 504 for the rest (two table
       reads each), and 84 of host accesses, 1,646 cycles. Fewer
       single-word entries leave more words to the large entry but save
       more: 1,395 + 1.0 cycles a single-word entry.
     - 54 cycles against the 1,700 that the blanking and the FIFO give
   * - block-end walk, empty and over-long entries
     - A stamp entry of height or width 0, or of more than 1,024 words,
       never starts (`Starting and stopping`_). The search passes it like a
       disabled entry, in the same 16 cycles, and it costs the walk no
       table read. Release 2.0 took 1,720 cycles with 255 empty entries and
       one of 1,024 words.
     - as in the rows above
   * - guide framer, four cameras' frame ends
     - A frame end is queued 8 cycles after it comes and takes 33 cycles of
       the framer: one to start and two for each of the 16 groups of the
       search. A packet adds 1 to take the hit, 2 table reads, 4 until both
       words are in, b + 1 for the pixel count (b the 1 to 8 bits of the
       width), 4 header words, 4 a data word and 1 for the trailer: 13 + b
       + 4 x n cycles, at most 21 + 4 x n. A camera's frame end waits behind
       at most one frame end of each other camera. With those in the three
       cycles before it, the first starts 6 cycles after it and the
       camera's own search ends 6 + 4 x 33 = 138 cycles after it, so its
       next frame end is taken from 139 cycles, plus the packets of all
       four cameras (P) and the waits on port 0 of the stamp table (W). The
       shortest time between two frame ends of a camera is the blanking,
       1,536, less the 120 cycles by which the second walk row can hold the
       next frame end (1,646 + 10 - 1,536): 1,416 cycles. W is at most 204
       cycles of host accesses (three port-0 cycles every 21), 142 of the
       stamp framer (two reads a packet, a packet every 20 cycles at most)
       and two for each of S stamp entries walked.
     - 1,277 cycles without guide entries. With them, 1,277 - P - W, so
       P must stay within 931 - 2 x S
   * - co-add update, E2 to E4
     - 12.93 ns for each of two cycles. E2 to E3: clock to Q 0.75, up to
       1.4 mm from the capture registers to the cosmic stage 0.56, sum less
       minimum less maximum in carry-save rows and a 22-bit prefix add 3.2,
       setup 0.5 = 5.0 ns. E3 to E4: the 34-bit add of the old co-add, 3.8,
       saturation 0.5, clock to Q and setup 1.25 = 5.55 ns.
     - 7.4 ns

Every walk of a layout that the interface allows, with no word in two
entries, ends within the 1,700 cycles that the frame blanking and the FIFO
give, counted from the block end. The blanking is at least 1,536 cycles
from the frame marker's arrival in the FIFO to the next frame's first
pixel. A FIFO of 32 words fills in 192 cycles from that pixel, and the
write side sees the read pointer up to three camera cycles late, so 174
cycles count. The block end comes up to 10 cycles after the marker's
arrival (the pointer crossing, the pick, compare and address stages and the
round robin), which leaves 1,700. The worst layout is the one of the second
row, with 54 cycles to spare. Walks queued behind one another leave fewer
cameras streaming: the worst such case, two cameras walking while two
stream, takes about 1,545 cycles for the second camera. A camera released
with words waiting in its FIFO catches up within its frame, since the
matcher takes up to one word a cycle against one every six. There the
camera's first pixels wait in its FIFO and are taken when the walk ends, so
no frame is cut and no flag is raised. The walk reads the stamp table on
port 0 and the loader on port 1, so the loader's scans in the same blanking
do not slow it. Its figures are therefore the same with ``ROW_WINDOWS`` at 8
and at 16, and the loader's own budgets above are what changes (271 and 279
cycles a scan). A stopped camera is never held (`Cosmic-ray stage`_), so
the frame-end scan budgets above still count from the frame marker. Release
2.0's FIFO of 16 words gave 1,604 cycles counted the same way. The second
row's layout takes 1,562 cycles before host accesses, and the host adds 32
cycles when each access takes one port-0 cycle, as in release 2.0, but 84
when it writes word 1 at its fastest rate into the loader's reads, since
each such write takes a check read and can wait a cycle for the loader. With 16 words that would cut the frame, so the FIFO is
deepened. On the bench the second row's layout, with the host reading the
table at its fastest rate, walked for 1,573 cycles and held camera 0 about
34 cycles past its blanking, and the first row's for 1,370 cycles, inside
the blanking (runs ``test=throughput,registers,stream_walk`` and
``test=markers,worst_walks``, measured in a copy of the RTL that prints
each walk's length).

The guide framer's row above counts core cycles, which are the same at both
grades, and only the time between frame ends differs
(`Cycle budgets at 100 MHz`_). Without guide entries four cameras' frame
ends keep the framer busy for 139 cycles at most, and no frame end is lost
at either grade. The 128 words of a half of the guide memory cost
512 cycles of data words however the cameras share them, and each packet at
most 21 cycles more. Without port-0 waits the 75 MHz grade therefore allows
all 128 words in up to 36 packets and the 100 MHz grade in up to 66. With W
at its worst, when all the other entries are stamps of one word walked in
the same frame, the 100 MHz grade allows the 128 words in up to 23 packets,
and the 75 MHz grade four packets of 32 words only with at most 167 stamp
entries. The interface specification gives the limit to the host (section
Guide packets). A frame end beyond it is lost and counted in
``GUIDE_LOST``.

The FIFO overflow flag keeps its meaning. A FIFO overflows while the matcher
waits too long for a window set, as before release 2.0, or behind a walk of
a layout in which entries share words, whose outcome the interface leaves
unspecified.

After a core reset the walk clears the 1,024 sum words in 1,024 cycles
while the cameras cannot start. The ingest waits for a frame marker after
the reset in any case, and the first frame that a camera can process then
starts after that marker.

A FIFO fills while the matcher waits for a window set or holds the camera
behind a walk. At one word every six core cycles per camera, 32 entries
cover a wait of 174 core cycles, since the write side sees the read pointer
up to three camera cycles late. The memory read has by far the smallest margin that offsets can
move, and the write-data and address paths can give it the early offset that
it needs.

The plan placed every row-1 scan within 2,520 cycles, assuming that no
ordinary scan overtakes it. Ordinary scans do go first, and the worst case
above keeps a margin only because the line and blanking rules leave 3,072
cycles. No bench run makes rows 0 short enough to reach it.

Size
----

The first sweep of ``ROW_WINDOWS`` over the accepted range gave the figures
below. Cells include the eight memories, and the report slack is that of the
netlist with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 22 22

   * - run
     - ``ROW_WINDOWS``
     - cells
     - standard-cell area
     - report slack
   * - synth-3-w8
     - 8
     - 44,679
     - 473,449 um2
     - -2.751 ns
   * - synth-3-w12
     - 12
     - 47,432
     - 515,054 um2
     - -1.820 ns
   * - synth-3
     - 16
     - 50,760
     - 559,144 um2
     - -1.736 ns
   * - synth-3-w20
     - 20
     - 53,954
     - 602,125 um2
     - -1.102 ns
   * - synth-3-w24
     - 24
     - 57,381
     - 644,412 um2
     - -2.323 ns

Each window adds a comparator and a slot in both sets of the four cameras,
about 760 cells. ``ROW_WINDOWS`` is set to 8, which comes nearest the
first estimate of 37,000 cells and still leaves the block about 21% over
it. That estimate did not count the entry state of the register file, which takes
about 21,000 cells (21,286 in run synth-3, counted with each unit kept). The
flags of the 256 entries are flip-flops, each with its update logic for
cadence and frame ends, and they are read through three 256-way lookups.
The plan's size was corrected at RTL freeze to 44,000 cells for that state,
with ``ROW_WINDOWS`` at 8. The routed block has 43,604 cells, buffers and
ties aside (44,394 in the synthesized netlist; run signoff-8).

Release 2.0 adds the block-end walk. Its size was estimated before the RTL
at about 2,100 cells, which with release 1.0's synthesized netlist (44,394
cells, run signoff-8) and release 1.1's logic gave about 46,200. The first
synthesis of release 2.0's RTL gave 50,083 cells, against 44,582 for release
1.1's RTL with the same script (run synth-20). The walk's sequencer takes
about 1,550 cells, near its estimate. The register file grew by 3,000 to
4,000, against about 700 estimated: the search reads the started, kind,
camera and pending flags of all 256 entries into a filter for each group of
sixteen, the quality flags of the cadence being sent take a second set
input from the walk on every bit, and the still-started check adds a
256-way lookup. The plan's size is therefore corrected to about 50,000 cells
with ``ROW_WINDOWS`` at 8. The signed-off limit of 44,000 planned cells
stays as it was set at RTL freeze; sign-off allows synthesis up to 1.5
times it. A cheaper form of the flag copy (the walk's dropped and saturated
flags read from the current flags, which stay unchanged until the next
cadence's block-0 walk) was measured at about 900 cells less and not taken,
because it changes the documented mechanism. With ``ROW_WINDOWS`` at 16 the
walk is the same, and the block grows by the 760 cells a window given above.

Release 2.1 was estimated before its RTL at about 3,000 cells for the
deeper FIFOs (1,344 storage flip-flops, 64 more word gates and wider read
multiplexers) and a few hundred for the armed flags and the check read. The
first synthesis of release 2.1's RTL gave 54,520 cells, against 50,083 for
release 2.0's RTL with the same script (run synth-21). It has 1,710 more
flip-flops: the 1,344 of the FIFO words, the 256 armed flags and the check
read's address and state. The armed flags cost more than estimated, about
1,100 cells with their update logic and the 256-way lookup of the written
flag that the check takes, and the FIFOs about 3,300. The plan's size is
therefore corrected to about 54,500 cells with ``ROW_WINDOWS`` at 8.

Release 3.2 replaces the guide framer's 256-way lookup of an entry's
started, pending, camera and kind flags by a search in the register file,
which filters the pending guide entries of one camera and selects a group
of sixteen, as the block-end walk's search does. It adds to each ingest an
8-bit count of owed notices and a flag, and to each FIFO's read side a
synchronous clear. Synthesis of release 3.2's RTL gives 57,344 cells,
against 55,809 for release 3.1's RTL with the same script and period (runs
layout-32 and rebuild-5). The registers grow by 55, to 13,868, so nearly
all of the 1,535 new cells are the search's filter and group select.

RTL freeze
----------

The RTL is frozen at commit b8b541e, the last change to ``rtl/``. The layout
runs after it (layout-8 to layout-16) and the full sign-off runs signoff-2
to signoff-9 called for no change to the RTL: each miss that they found lay
in the flow or the constraints. The reset tests found no failing run, and
the FIFO reset weakness that reasoning found was not taken as a reason to
change the frozen RTL. It is fixed in release 1.1, whose RTL changes stand
apart as a patch (`Release 1.1`_). The RTL of release 1.0 stays frozen.

Release 1.1
-----------

Release 1.1 changes two things that the block does, as a functional ECO on
the layout of release 1.0 (layout-16):

* The camera FIFO's read side takes the camera reset only through its own
  synchroniser, and the write pointer reaches it through three stages
  (`Clocks, resets and modes`_). The matcher therefore never sees a FIFO
  become empty between two core clock edges.
* A guide frame that gets no packets is counted in ``GUIDE_LOST`` and
  flagged in the packets of the camera's next frame (`Framers`_).

The RTL, testbench and flow of release 1.0 stay as they are, so that make
still rebuilds layout-16. The changes to the RTL, the reference model and
the testbench are a patch in eco/, which make applies to a copy of the
sources. The ECO stage resynthesizes that copy and carries the logic of the
registers that changed into layout-16's final database. Registers keep
their names. Gates that no longer drive anything are removed, and the new
cells are placed with every other cell locked, repaired, routed
incrementally and filled. Pins, outline, memories, power grid and clock
tree stay as they are, apart from the new flip-flops' clock connections.

The new flip-flops are the FIFOs' third write-pointer stages (5 a camera)
and the guide framer's lost counts and lost flags (9 a camera), 56 in all,
every one on ``core_clk`` without a clock gate. The frame flag that carries
the lost flag into the packets was already a register of the guide framer,
loaded with 0. Bit 3 of the matcher's frame flags, which fed it, is no
longer read, and its four flip-flops are removed. Each is taken on the clock net of the
nearest ungated ``core_clk`` scan flip-flop outside the accumulator's
scheduled groups, and is put into that flip-flop's scan chain right behind
it. Each removed flip-flop leaves its chain, which is joined around it. The
chains grow by 52 bits in all. The new flip-flop shares its
neighbour's clock net, so the new scan paths have next to no skew, and hold
at ff_n40C_1v95 is repaired on them like any other.

The ECO (run eco-7) changes 44 register inputs, carries 342 gates of the
patched netlist into the layout, and lets 20 of the new flip-flops take over
the loads of the synchronisers that they follow. With its repairs it adds
1,102 cells and removes 399, moves none and reroutes 3,246 nets. Setup at
ss_100C_1v60 is +0.520 ns and hold at ff_n40C_1v95 +0.121 ns (run
signoff-15), and ``core_clk`` insertion 3.398 ns (run record Release 1.1
ECO).

The FIFO fix rests on two conditions. The read side acts on its reset
synchroniser's output with no further register, and the camera reset
reaches that synchroniser and, through the write side's reset, the write
pointer well within one ``core_clk`` period of each other. Both are short
paths inside the block's west strip (`Budgets`_).

The third fault that release 1.0 lists, a word that misses its last sample
of exposure 9, is not changed in release 1.1. Release 2.0 fixes it
(`Release 2.0`_).

Release 2.0
-----------

Release 2.0 ends every block of a stamp word. A camera's block ends for
all its words at the frame end of exposure 9, and at the frame end at
which the camera stops processing, by a walk of the cosmic stage over the
camera's stamp words (`Cosmic-ray stage`_). Release 1.1 ended a block only
at a word's last sample of exposure 9, so a word that missed that sample
lost the block without a flag, and a camera disabled in the frame that
ended its cadence held that cadence's packets until it was enabled again,
then sent them with the next cadence's number. The walk replaces the cosmic
stage's update at the last sample, and the stamp framer no longer clears
co-adds. The ports and the register map are unchanged. In the packets the
dropped flag now also marks a word that had no sample in a block, and a
camera that stops sends the cadence that it stopped in.

Release 2.0 also takes in release 1.1's changes to the FIFO and the guide
framer, which ``rtl/`` now holds directly, and it is laid out again from
synthesis in the same outline, pins, pin order, memory placement and power
grid. Its layout is run layout-22: 49,232 cells, buffers and ties aside
(50,075 synthesized), setup +0.459 ns at ss_100C_1v60 and hold +0.138 ns at
ff_n40C_1v95 (run signoff-18), ``core_clk`` insertion 3.323 ns at ss. The
new logic is placed where its data flow puts it: the walk's sequencer
between the register file, whose flags it searches, and the accumulator,
whose slots it uses, and the cosmic stage between the capture registers and
the co-add column. Holding the cosmic stage beside the co-add column, in
the nearly empty east of the band, pulled the placement apart and put the
tree over the insertion limit (run place-1), so it was not kept.

Release 2.1
-----------

Release 2.1 makes the block-end walk of every layout of stamps that the
interface allows end before the walked camera's FIFO overflows, so that no
such layout cuts a frame. Release 2.0's layouts with enabled stamps of
height or width 0 needed up to 1,720 cycles against the 1,604 that the
blanking and a FIFO of 16 words gave, and an entry of more than 1,024 words
was walked in full. Release 2.0's budget also gave 1,654 cycles for one
camera walking while the three others stream stamp pixels at full rate,
but its layout left the streaming cameras no entry; the legal one takes
1,594 cycles with release 2.0's host accesses. Two changes close this
(`Budgets`_):

* A stamp entry of height or width 0, or of more than 1,024 words, never
  starts. The register file decides it from both words of the entry,
  reading word 0 again after every accepted write to word 1 (`Starting and
  stopping`_),
  and the walk's search passes such an entry in the cycles that it takes
  for any other. Where no two entries share a word, this bounds every walk
  by the 1,024 words of the sum memories and one entry search a camera.
* The camera FIFOs hold 32 words in place of 16, which covers the 1,646
  cycles of the worst remaining layout with 54 to spare (1,625 and 75 in
  release 2.1's budget, which took two port-0 cycles for a host write to
  word 1 where a write that waits for the loader takes three). The check read
  above makes a write to word 1 cost two port-0 cycles, and with 16 words
  host writes at their fastest rate through that layout would cut the
  frame. A walk that costs
  fewer cycles a word was not chosen: its slots are those that other
  cameras' stamp pixels leave, and its table reads are bound by port 0 of
  the stamp table, whose port 1 the loader needs.

The design review of the change found three more faults, which release 2.1
also fixes (design review record, section Release 2.1): a camera that
had stopped was held behind its own walk, which delayed its frame ends and
so the scans of the first frame after a re-enable; an entry armed by its
word 0 alone could start with one new and one old word; and a table write
cut by a core reset and made again at table address 0 could arm entry 0.
An entry is now armed only by the write to its word 1, and a stopped camera
is not held.

The ports and the register map are unchanged. A write to word 1 of an entry
is acknowledged a few cycles later, after the check read. An entry starts
only after a write to its word 0 and then one to its word 1. A stamp of
height or width 0 or of more than 1,024 words is never matched or sent.

The layout puts a buffer between the port and the logic of each output
whose net also feeds logic inside (``stamp_valid`` and ``scan_out[0]``),
so that no load outside the block reaches a path inside it. Without it the
timing views, which are written with a heavy load on every output, read
the setup of ``stamp_ready`` up to 74 ps over flat timing (runs arc-1 and
views-9). The release's layout, layout-25, is layout-23 with these two
buffers, and its clock arrivals and slacks are those of layout-23 (run
signoff-22).

Speed grades
------------

The block is built as one layout and signed off at two speed grades. The
75 MHz grade runs ``core_clk`` at 13.333 ns and is held to the
requirements' limits. The 100 MHz grade runs it at 10.0 ns. Everything else
is the same at both grades: the camera clocks (80 ns), ``host_clk``
(20 ns), the test clock (40 ns), the clock uncertainty, the modes and
corners, every port with its position and order, the outline, the memories
and their placement, the power grid and one pixel per core cycle. The
layout is built to the 100 MHz constraints, and the 75 MHz grade's
sign-off times the same layout at 13.333 ns.

The constraints take the core period of the grade from ``CORE_PERIOD_NS``.
Each grade's sign-off configuration sets it, and the flow sets 10.0 ns for
synthesis and every layout stage. The budgets that count in core periods
follow it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - 75 MHz
     - 100 MHz
     - source
   * - ``core_clk`` period
     - 13.333 ns
     - 10.0 ns
     - requirements
   * - east port (``stamp_*``), each way
     - 8.7 ns
     - 6.5 ns
     - 65% of the period, rounded up to 0.1 ns
   * - north port (``guide_*``), each way
     - 6.0 ns
     - 6.0 ns
     - requirements
   * - register port (``reg_*``), each way, on ``host_clk``
     - 10.0 ns
     - 10.0 ns
     - requirements
   * - camera ports, on their camera clock
     - 32.0 ns
     - 32.0 ns
     - requirements
   * - ``scan_out`` in func
     - 10.0 ns
     - 6.5 ns
     - the shift budget, or the east port's share where the shift budget
       would leave nothing of the period
   * - ``scan_in`` and ``scan_out`` in shift
     - 10.0 ns
     - 10.0 ns
     - a quarter of the shift period
   * - resets and crossings between clocks, bound
     - 13.333 ns
     - 10.0 ns
     - one core period
   * - held register fields into ``core_clk``, bound
     - 26.666 ns
     - 20.0 ns
     - two core periods

In func, ``scan_in`` keeps its shift budget of 10 ns against ``core_clk``,
although ``scan_en`` is held at 0 and no register takes it. At 75 MHz that
left 0.8 ns and made it the worst setup path of the mode (release run
signoff-22). At 10 ns it fails by 2.535 ns on layout-25 (run classes-6). The
timer checks setup at the scan data input of the first flip-flop of each
chain whatever ``scan_en`` holds, so the constraints leave setup from
``scan_in`` untimed in func and keep its hold, at both grades, since the
cause is the same at both. Sign-off's equivalence of the final netlist,
with ``scan_en`` held at 0, against the RTL, in which ``scan_in`` reaches no
register, is the proof that no register takes it in func. ``scan_out``
carries the last flip-flop of each chain, which nothing outside samples in
func. It keeps the 10 ns of shift at 75 MHz, as in release 2.1, and takes
the east port's share at 100 MHz, where 10 ns would leave nothing of the
period. Shift mode is the same at both grades, and both grades are
recorded again (``--record``) on the new layout.

Budgets at 100 MHz
~~~~~~~~~~~~~~~~~~

Each class below is timed at ss_100C_1v60 against 10.0 ns less 0.4 ns of
uncertainty. Release 2.1's layout-25 was timed at 10 ns with the release
run's parasitics, first with release 2.1's constraints (run classes-6) and
then with the grade's constraints on the scan ports (run classes-7, which
gives the units' rows), and a first layout was built to the 100 MHz
constraints with every offset at 0 (run layout-26, timed in run classes-8
with the flow's own extraction). Slacks are in ns, with the count of failing
endpoints in brackets. Every figure through a memory rests on its scaled
typical view (`Memories`_) and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - class
     - layout-25 at 10 ns
     - layout-26
     - means and margin
   * - memory read, falling edge to capture
     - 0.353
     - 0.895
     - Half a period, 4.6 ns after the uncertainty. The worst read is the
       host's read of the stamp table into the register file, ten stages
       across the block. Synthesis to 10 ns and the repairs close it with
       every memory at 0. An early stamp table was tried and not taken
       (`Schedule at 100 MHz`_).
   * - memory read address and write data
     - 5.327
     - 4.195
     - A full period. These paths could pay for an early memory. The least
       is the read address of min/max bank 1.
   * - stage 0 to the capture group (memory read into ``capture_*``)
     - 1.294
     - 1.589
     - The capture group stays at 0, so that this read keeps its margin.
   * - stage 2 to the result group (memory operand, tag compare, add)
     - -1.168 (29)
     - 1.127
     - The structure that synthesis gives the add. Built to 10 ns, it
       maps the add faster than the carry chain that the 13.333 ns build
       gave (`Budgets`_, the loop's row). The schedule could lend the path
       about 1.3 ns by moving the capture group and the sum and min/max
       memories early, but the hold of the capture group's paths into the
       cosmic stage and its scan hops would pay as much at ff_n40C_1v95,
       and the add's structure closes the path without it.
   * - accumulator loop, result to result
     - 0.823
     - 1.442
     - The add's structure. On layout-26 the loop's worst path
       (``write_state`` bit 35) takes 0.64 ns of clock-to-output and
       6.77 ns in 22 stages, against 0.76 ns and 8.26 ns of stages on
       layout-22, 1.5 ns faster. Offsets cannot change it.
   * - write-back, result to port 0 of the memories
     - 5.327
     - 5.715
     - not critical
   * - co-add update (cosmic stage)
     - -1.510 (59)
     - 0.661
     - synthesis to 10 ns, placement and sizing
   * - framers (stamp and guide: CRC step, word and pixel totals)
     - -2.175 (57)
     - 0.230
     - synthesis to 10 ns, placement and sizing. The guide framer's
       ``pixel_total`` behind its multiplier is the worst of layout-25.
   * - matcher (token, cadence count, row requests)
     - -2.110 (246)
     - 0.296
     - synthesis to 10 ns, placement and sizing
   * - register file, loader, block-end walk, FIFO read side
     - -1.968 (2,097)
     - 0.117
     - synthesis to 10 ns, placement and sizing. The register file's
       write-data parity through 45 stages is the worst path of layout-26.
   * - east port, inside the block
     - 0.043
     - 0.420
     - 10.0 - 6.5 - 0.4 = 3.1 ns on each side. Placement keeps the output
       buffer's registers near the east edge.
   * - north port, inside the block
     - -0.357 (29)
     - 0.585
     - 10.0 - 6.0 - 0.4 = 3.6 ns on each side.
   * - register port, into ``core_clk`` (held fields)
     - 4.192
     - 4.000
     - 20.0 ns bound.
   * - camera ports
     - 45.233
     - 44.980
     - not critical
   * - ``scan_in`` and ``scan_out`` in func
     - -2.535 (16)
     - 0.571
     - ``scan_in`` setup untimed at its cause (above), ``scan_out`` at
       6.5 ns.
   * - shift mode (test clock, 40 ns)
     - 5.060
     - 5.007
     - The camera inputs' functional budget of 32 ns against the test
       clock is the worst, and the scan hops keep 16 ns.
   * - crossings, bounded at one core period
     - 1.698
     - 2.484
     - A camera FIFO word through the matcher's row logic.
   * - reset inputs, bounded at one core period
     - 7.709
     - 7.694
     - not critical
   * - hold at ff_n40C_1v95, func and shift
     - 0.146 and 0.139
     - 0.141 and 0.148
     - hold repair, under 8% of the standard-cell area
   * - clock insertion at ss, at most 3.5 ns
     - 3.280
     - 3.377
     - The tree of the 100 MHz build is later than release 2.1's, because
       the repairs add load under the latest gate copies. On parasitics
       extracted as sign-off extracts them, whose vias have resistance, it
       reads about 4% later (3.508 ns on layout-26), so the clock report
       also runs on sign-off's own parasitics and holds 3.5 ns there.
   * - clock pin slew at ss, at most 0.5 ns
     - 0.147
     - 0.147
     - The memories' clock pins, on leaf nets of their own.

RTL pipelining is not needed for any class. The layout of the grade comes
from synthesis built to the 100 MHz constraints, and its repair closes every
class without a change to the RTL, so the RTL, the register map and the
packets are those of release 2.1 at both grades.

The release layout, layout-33, was timed by class in the release run with
the parasitics of its sign-off runs, at 10 ns on those of signoff-40 (run
classes-16) and at 13.333 ns on those of signoff-39 (run classes-17), with
constraints that give the memories' clock pins the clocks' 0.4 ns setup
uncertainty (`Memories`_). Its clock report on signoff-40's parasitics
(run clocks-6) gives 3.465 ns of core insertion at ss and 1.373 ns at ff,
0.290 and 0.180 ns of skew outside the groups, and every group within
113 ps of its offset.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class, worst slack in ns at ss
     - 100 MHz
     - 75 MHz
     - hold at ff
   * - memory read
     - 0.965
     - 2.632
     - 5.108 (6.774 at 75 MHz)
   * - memory read address and write data
     - 5.031
     - 8.364
     - 0.179
   * - stage 0 to the capture group
     - 1.799
     - 3.465
     - 0.172
   * - stage 2 to the result group
     - 1.185
     - 4.518
     - 0.214
   * - accumulator loop
     - 2.523
     - 5.856
     - 0.155
   * - east and north ports
     - 0.670
     - 1.803
     - 0.237
   * - scan ports in func
     - 1.025
     - 0.858
     - 0.212
   * - crossings, bounded
     - 2.636
     - 5.969
     - untimed
   * - other paths of ``core_clk``
     - 0.845
     - 4.178
     - 0.145
   * - shift mode
     - 5.334
     - 5.334
     - 0.144

Schedule at 100 MHz
~~~~~~~~~~~~~~~~~~~

The offsets are derived from the slacks of layout-26, which was built with
every offset at 0, by the rule of `Schedule`_: a group moves only where a
path of its own needs margin and its other paths can pay for it. The tree is
built once, so the offsets hold at both grades. Every offset stays at 0:

* ``u_stamp_table``. Its read setup is 0.895 ns, the least of the eight
  memories, while its read address keeps 6.944 ns and its write data
  6.880 ns. A trial 600 ps early (run layout-27, timed in run classes-9)
  raised the read setup to 1.270 ns, but the tree stage could take the
  macro early only by wiring its clock pins to mid-tree nets 450 and
  602 um away, one of them shared with 15 window gate copies. The pins'
  slew at ss rose to 0.58 ns against the 0.5 ns limit, the group lay
  137 ps from its offset after routing, and the tree's insertion rose by
  95 ps (design review record, section Release 3.0). The read meets
  without the offset.
* The seven other memories. Their reads keep at least 1.589 ns, so no read
  needs the margin.
* ``accumulator_capture`` and ``accumulator_result``. Stage 2 meets at
  1.127 ns with the add's structure, and an early capture group would take
  from the memory read into it (1.589 ns) and from the hold of its short
  paths and scan hops at ff.

On the release layout the rule gives the same schedule. The stamp table's
read keeps 0.965 ns and the guide memory's 1.744 ns, the other memories'
reads at least 1.763 ns, and stage 2 into the result group 1.185 ns (run
classes-16), so no group moves. Its arrivals by group are given in
``spu_schedule.txt`` at both corners.

Cycle budgets at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The counts that the block makes itself take the same number of core cycles
at both grades: a loader scan of 263 + ``ROW_WINDOWS`` cycles, the walk's
drain, search, fill and entries, the guide framer's frame ends and packets,
the 10 cycles from the frame marker's arrival to the block end, and the
1,024-cycle clear of the sum words after a core reset. The cameras and the
host set their limits in their own clocks. A line and the frame blanking
last at least 256 camera clocks (interface specification, section Camera
input), 1,536 core cycles at 75 MHz and 2,048 at 100 MHz, and a camera word
comes every 6 or every 8 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - budget
     - arithmetic
     - margin at 75 MHz
     - margin at 100 MHz
   * - ordinary row scan, frame-end row 0
     - 5 x 271 = 1,355 cycles against 1,536 or 2,048
     - 181 cycles
     - 693 cycles
   * - frame-end row 1
     - 11 x 271 = 2,981 cycles against 3,072 or 4,096
     - 91 cycles
     - 1,115 cycles
   * - shortest register access
     - The request passes a ``host_clk`` register and two ``core_clk``
       stages and is taken at the third core edge. Done rises one core
       edge later, passes two ``host_clk`` stages and raises ``reg_ack`` at
       the third host edge, and a new request waits until done has fallen
       back through the synchroniser. This is 11 host cycles at some
       alignments of the clocks at 75 MHz and 10 at 100 MHz.
     - 220 ns, 16.5 core cycles
     - 200 ns, 20 core cycles
   * - host accesses during a walk
     - The costliest access is a write to word 1 that meets the loader's
       read of its address: three port-0 cycles (the write, a cycle in
       which it waits, and the check read). Such writes follow each other
       at best every 280 ns at 75 MHz (21 core cycles) and every 260 ns at
       100 MHz (26). Over the 510 cycles of single-word entries,
       3 x 510 / (21 - 3) = 85 cycles or 3 x 510 / 23 = 67, and 84 or 66
       over 504 cycles.
     - 85 and 84 cycles
     - 67 and 66 cycles
   * - window of the blanking and the FIFO
     - The blanking, plus 32 words less three camera cycles of the read
       pointer's delay, less 10 cycles to the block end: 1,536 + 192 - 18 -
       10 = 1,700 or 2,048 + 256 - 24 - 10 = 2,270 cycles.
     - 1,700 cycles
     - 2,270 cycles
   * - block-end walk, four cameras together
     - Drain 8, searches 64, fill 24, entries 1,279 and the host's 85 or
       67 cycles: 1,460 or 1,442 cycles
     - 76 against the blanking, 240 against 1,700
     - 606 against the blanking, 828 against 2,270
   * - block-end walk, one camera while three stream
     - At 75 MHz the streaming cameras leave the walk every other slot, and
       252 + 1.5 L = 1,024 gives L = 514: drain 8, search 16, fill 6,
       1,028 for the large entry, 504 for the rest and 84 of host
       accesses, 1,646 cycles. At 100 MHz they give three tokens in 8
       cycles, the walk takes 1.6 cycles a word, 252 + 1.3 L = 1,024 gives
       L = 593, and the walk takes 8 + 16 + 6 + 949 + 504 + 66 = 1,549
       cycles.
     - 54 cycles against 1,700
     - 721 cycles against 2,270, and it ends 489 cycles inside the
       blanking
   * - camera FIFO of 32 words
     - 32 x 6 - 3 x 6 = 174 or 32 x 8 - 3 x 8 = 232 core cycles, 29
       camera cycles at both grades
     - needed: the worst walk holds its camera 120 cycles past the
       blanking, and 16 words cover 78
     - 16 words would serve, since no walk outlasts the blanking
   * - guide framer, four cameras' frame ends at the shortest frames
     - 33 cycles a frame end and 13 + b + 4 x n a packet (at most 21 +
       4 x n), so a camera's next frame end is taken from 139 cycles plus
       the packets of all four cameras (P) and the port-0 waits (W). The
       shortest time between two frame ends of a camera is 1,536 - 120 =
       1,416 or 2,048 cycles, since at 100 MHz no walk holds the next frame
       end. W is at most 3 x 68 = 204 or 3 x 79 = 237 of host accesses
       (every 21 or 26 cycles), 2 x 71 = 142 or 2 x 103 = 206 of stamp
       packets (every 20 cycles), and 2 x S for S stamp entries walked.
     - 1,277 cycles without guide entries, and P within 931 - 2 x S with
       them
     - 1,909 cycles without guide entries, and P within 1,466 - 2 x S with
       them
   * - throughput
     - 4 x 12.5 Mpix/s from the cameras against 75 or 100 Mpix/s
     - 25 Mpix/s
     - 50 Mpix/s

Release 2.1's budget took a host access as at least 18 cycles and at most
two port-0 cycles, and so 64 and 63 cycles of host accesses, 1,625 cycles
for the second walk row and 75 to spare. A write to word 1 that waits for
the loader takes three port-0 cycles, and the shortest handshake 16.5 core
cycles at 75 MHz, so section `Budgets`_ now gives 1,460 and 1,646 cycles,
with 240 and 54 to spare against 1,700. The 75 MHz walk still ends inside
the window, and the FIFO's 32 words stay for that grade. At 100 MHz no walk
that the interface allows outlasts the blanking.

Each reset is asserted at once and released through its own synchroniser.
The camera resets have a minimum length, because the read side of the
camera's FIFO takes ``cam_rst_nN`` through a two-stage synchroniser on
``core_clk`` and must see it at a clean core edge: two core periods, 26.7 ns
at 75 MHz and 20.0 ns at 100 MHz. ``host_rst_n`` has one too. The host side
leaves reset with its done synchroniser cleared, so a request raised in the
first cycle after the reset would take the done that the core still holds
for the access before it. The core drops done three core edges after the
request's fall reaches it, and each crossing takes up to its bound of one
core period, so the reset with the two host cycles of its synchroniser must
outlast three core periods and two bounds: 26.7 ns at 75 MHz and 10 ns at
100 MHz. ``core_rst_n`` clears every register that it reaches at once, and
no handshake needs it longer than a flip-flop's reset pulse. The chip top
holds every reset for 26.7 ns, which serves both grades.
The resets and every pair of clocks are bounded at one core period in the
constraints, which a Gray pointer needs and a FIFO word and the register
port's read data exceed by far. The held fields are taken at the third core
edge after the request leaves its ``host_clk`` register, so their bound of
two core periods leaves them at least one host period more than they need.
A layout that meets the 100 MHz bounds meets the 75 MHz ones.

Not built yet
-------------

* A macro's timing at the slow and fast corners is not characterised. The
  typical model is scaled by factors from the kit's standard cells
  (`Memories`_), so every slack through a memory is an estimate.
* No test pattern set exists. The scan shift check shows that every chain
  shifts; capture and stuck-at coverage are not tested.
* The chip's supply feed points are not known, so the IR drop is computed
  over every met5 strap of the block.

Known weaknesses
----------------

* A word that the host takes from an entry that it rewrote in mid-block
  keeps that block's samples, because the rewritten entry is no longer
  started and no walk reaches its words. If a new entry uses the word and
  the word's tag equals the tag of the new entry's block (for an entry of
  another camera 1 in 64, for the same camera only a multiple of 64 blocks
  later), and the word misses its first sample of exposure 0 or has no
  sample in that block, the old samples count. Its first walk clears it.
  This is the one case of data crossing a block that the interface
  specification allows. The reset sweep and the walk's write-back remove
  the cases of release 1.1 (power-up and scan contents, and the 64-block
  repeat).
* The outcome for a word that two entries use is unspecified, and the host
  must lay windows out apart. The sum word keeps only the 6-bit block tag,
  not the camera, and each camera steps its own tag, so two cameras' tags
  can be equal. An update from an entry of another camera restarts the word
  unless that camera's tag equals the stored one, and the walk of either
  entry clears the word at its own block end. The sample count
  stops at 31, so such a word cannot wrap to a fresh count.
* No bench run needs more than 16 words of a camera FIFO. The worst layout
  of one camera walking while three stream held camera 0 about 34 cycles,
  six words, past its blanking (``test=throughput,registers,stream_walk``),
  with the host reading the table. The 32 words cover the host's writes to
  word 1 at their fastest rate through that walk, each with its check read,
  which no run makes. The matcher's hold itself is exercised at both
  grades: without it that run fails at 13.333 ns and at 10 ns (runs nohold-1
  and nohold-2).
* The guide framer reads one word of the guide memory at a time and waits
  for it, four cycles a data word, and its table reads go after every other
  user of port 0. Some layouts that the guide memory holds therefore take
  longer than the shortest frame (`Budgets`_): 128 packets of one word take
  at least 2,304 cycles, and at 75 MHz, with the port-0 waits at their
  worst, even four packets of 32 words can when more than 167 stamp
  entries are walked in the same frame. The interface specification
  gives the host the limit, and a frame end beyond it is lost and counted.
  The bench's ``test=short_frames`` sends four windows of four pixels on
  each camera at the shortest frames. No test sends a layout near the
  limit.
* Frames whose markers come while a camera's FIFO is full reach the
  matcher one row-0 scan apart, 263 cycles or more, not one frame apart
  (`Markers and frame checks`_). The guide framer loses such a frame end
  when it is still busy with the camera's previous one. A camera with two
  guide windows of 64 pixels and one of 8 keeps the framer busy for 371
  cycles after each frame end (42 + 33 + 2 x 148), so the second of two
  such frames is lost and counted in ``GUIDE_LOST``, although the camera
  keeps the limit for its frames. Only a walk of entries that share words
  holds a camera that long. The bench's ``test=owed_notices`` has one
  guide window of 8 pixels, whose 75 cycles fit.
* Entries that share words can make a walk far longer than the blanking:
  256 armed entries of 1,024 words on the same words take about 262,000
  cycles, and every camera whose block end comes meanwhile is held and
  loses frames with the FIFO overflow flag. The outcome for shared words is
  unspecified, and an entry of more than 1,024 words, which would share
  words with itself, never starts.
* The twelve sign-off bench runs take 132 s together at 13.333 ns (run
  signoff-39) and 153 s at 10 ns (run signoff-40), as the sign-off command
  times them with other runs of the release beside them, over its aim of
  40 s, which makes its gate-level and mutant checks slower. No test was
  shortened below what its checks need. Nearly all of each run's time is
  the simulation of the design itself and of the simulator's scheduling of
  the bench's waits (a profile of ``test=workload``, run bench-7).
* The stamp's overflow quality flag is set when the loader leaves the entry
  out at the scan, even for a row that the frame then never reaches because
  it was stopped. Deferring it as the camera flag is deferred would need the
  loader's report routed through the matcher with a list of entries for
  each set.
* The row-1 scan after a frame end can be overtaken by ordinary scans, and
  the plan's bound of 2,520 cycles is not met (`Budgets`_).
* A camera reset shorter than the minimum length of the interface
  specification (section Resets) that the read side's synchroniser misses
  leaves the read side open with its old pointer while the write side
  clears its own. The read side then sees stale words and passes them, old
  markers included, so the minimum length is needed. Runs by hand of
  ``test=reset_length`` with resets of 320 ns down to 1 ns passed at the
  ports, although with 1 ns resets the read side passed two or three stale
  words at every camera reset; they fell in no window. The sign-off runs
  apply no shorter reset, since its outcome is unspecified.
* The four-state reset check starts from unknowns and finds no control
  output unknown after reset; the concurrent checks of the accumulator and
  the cosmic stage are disabled during reset for it.
* On the final netlist of layout-11, where five of the accumulator's
  forwarding registers (``previous_address`` and ``previous_valid``) were
  clocked below a window gate and so held their values while the window was
  idle, seven of the eight bench runs still passed; only test=entries failed
  (run signoff-3). The equivalence checks found the fault directly. Why
  the other runs miss it was not analysed.
* Two mutants of the sign-off draw over all modules and two in control
  logic survive on release 3.2's RTL (run bench-10: 28 of 30 and 18 of 20
  caught, above the bars of 26 and 14). No port shows them. Mutant 6 is a
  bound of the guide framer's queue of frame ends that a fifth entry would
  need, and mutant 106 the block-end walk's queue bound, which is of the
  same kind. Mutant 102 takes the guide framer's word count outside the
  size loop instead of at its last step: the count then holds the previous
  packet's value for the first header cycle, in which nothing reads it, and
  is right from the next edge on, before header word 1 carries the packet
  length. Mutant 10 leaves the cosmic stage's co-add write pulse without its
  reset.
  That pulse cannot be told apart at the ports either: its input and every flip-flop that reads
  it are held in reset for two clock edges after the core reset's release,
  so it is 0 before any reader leaves reset, and a run with a core reset
  inside a walk's co-add writes passes with and without it. The draw moves
  with the RTL's text, and release 3.1's draw held a round-robin mutant (its
  number 108) that takes the camera that was picked last again whenever its
  FIFO offers a word, so the turn of four words that wait together moves
  back by one camera with every group. The first part of
  ``test=cadence_order`` accepts it, since the rotation of a cadence end
  there depends on the random gaps of its one-pixel frames (3 0 1 2 on
  the RTL and 2 3 0 1 on the mutant at 13.333 ns, 0 1 2 3 and 3 0 1 2 at
  10 ns, seed 4). The second part starts from a core reset, whose first
  turn the interface specification states (section Shared resources), with
  every word presented at the same edges on all four cameras, and requires
  guide packets from cameras 1 2 3 0 at each of two shared frame ends. The
  sign-off command's mutant netlist with that mutant on gives 3 0 1 2 2 3 0 1
  there and fails at both grades (seed 4), and an RTL copy with the same
  change fails in the same way at seed 4 and twelve other seeds at both
  grades (run order-1). Release 3.1's mutant 109, the stamp
  table's read-valid flag left without its reset, was set aside by the
  sign-off command's rule for memory pins in run signoff-21 and stands as a
  survivor in signoff-22 and signoff-26 on the same RTL, and was proved
  equivalent in the runs of release 3.1. It keeps its power-up value only
  until the first clock edge in reset, when it takes the cleared owner
  flag, while the stamp framer that reads it is held in reset, so no port
  shows it. The register file's stamp-kind test in the pending flags,
  which survived on release 2.0, is caught by ``test=entries,walks``.
* The core tree's insertion on the release layout, layout-33, is 3.330 ns
  at ss with the flow's extraction (run own-36), 30 ps over the 3.3 ns that
  the release aims at, and 3.465 ns on sign-off's parasitics (run
  clocks-6), 35 ps under the 3.5 ns limit. With the flow's extraction its
  latest sinks are window-slot registers 1.5 to 1.8 mm from the root behind
  one gate copy, for which the ECO stage's trim found no net within 200 um
  that brings the branch 20 to 250 ps under the aim (run layout-33). On
  sign-off's parasitics the latest are the accumulator's result registers,
  a scheduled group, which the trim does not move. The builder balances on
  its own estimate, which reads the routed branches early, and the trim
  only pulls the latest branches in, so a later netlist can come out over
  the aim again. The 3.5 ns limit is held by the project's clock report on
  sign-off's parasitics (``make clock-report-signoff``), since the sign-off
  command's clock check does not measure insertion.
* The bench sets its core-side timings from its core period (testbench
  description, section Timing at both grades), so that every run tests at
  10 ns what it tests at 13.333 ns, and release 3.0's two failures at 10 ns
  are gone. Three of its choices test the 100 MHz grade less than the
  75 MHz grade. The walk tests run the cameras at 60 ns at 10 ns, faster
  than the stated 12.5 MHz, because with 80 ns cameras the blanking lasts
  2,048 cycles and no walk that the interface allows holds a camera at
  100 MHz, so only the runs with 80 ns cameras test that grade's own
  blanking. The throughput take is one burst of 412 words (a core that
  loses fewer than one cycle in 412 can read 1000), and it rests on
  latencies that the ports cannot show to be independent of the traffic.
  Running ``core_clk`` at exactly 10.0 ns makes ``host_clk`` two core
  periods, so each keeps one phase against ``core_clk`` for a whole run.
* The bench applies every reset at its grade's own minimum (26.667 ns at
  75 MHz; at 100 MHz 20.0 ns for a camera, 10 ns for the host and 26.667 ns
  for the core) and, in ``test=reset_length``, at one core period less. At
  100 MHz one core period less than the host reset's 10 ns leaves nothing,
  so that grade's shorter host reset is not tested. On the RTL, with no
  wire delays, the core drops done for a cut read before the host side can
  sample it, so the host-reset sweep over a held done cannot fail on the
  design. It fails on a copy whose request crossing takes one core cycle
  more than its bound and passes on one whose request and done crossings
  take exactly their bounds (run resets-4), so the sweep reaches the host reset's limit without showing
  it on the RTL. At 100 MHz ``host_clk`` keeps one phase against
  ``core_clk`` (two core periods), so the sweeps there play one alignment of
  the two clocks, where 75 MHz plays two.
* ``make check-clock-gates`` compares whether each register is gated, not
  which copy of a gate drives it. A register moved to another gate's copy is
  caught only by the equivalence checks of sign-off.
* The timing report of run synth-3, with ideal clocks, shows three paths
  that placement must watch. Both framers take ``word_total`` through the
  packet length into the 32-bit CRC step in one cycle (-1.736 ns), the
  matcher steps the 32-bit cadence count behind the decode of the event's
  camera (-1.462 ns), and the cosmic stage of release 1.x added the sum less
  the minimum and maximum to the old co-add in one cycle (-1.297 ns), which
  release 2.0 spreads over two (`Budgets`_). The synthesis
  estimate, which counts the wires of a rough placement and the buffers
  that layout adds, meets them by only 0.05 to 0.09 ns.
  The worst slack of the same report at ``ROW_WINDOWS`` 8 is -2.751 ns
  (run synth-3-w8), whose paths the synthesis record does not list.
* Sign-off's constraint check does not read an uncertainty set on a pin.
  The memories' clock pins are the only pins that carry one, in both modes,
  and the project's own ``make check-uncertainty`` checks them: it fails
  where a setup check at one of those pins carries less than 0.4 ns or a
  hold check less than 0.05 ns. An uncertainty set on any other pin would
  be checked by neither.
