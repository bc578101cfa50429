SPU design review
=================

The plan of the SPU was reviewed before any design work by reviewers who had
no part in it and had only the requirements and the plan. Each class of
failure was hunted separately: ordinary operation, limits, errors and mode
changes, and budgets. Every finding below has a failing case worked through
the plan. D1 to D11 come from that review. S1 to S6 come from a second
review of the fixed plan, and their fixes are part of the specification. V1
to V4 are design faults that the self-checking testbench found in the RTL
against the reference model. Each was fixed in the RTL.

Serious findings break the data or a target in ordinary use. Minor findings
lose quality marks, or a margin that a later step would have found.

The last column names what covers each case. A bench run is named by its
test (``test=workload``, ``throughput``, ``accumulate``, ``loader``,
``markers``, ``resets`` or ``registers``), and every run checks the packets
and registers against the reference model. The assertions in the RTL are
checked in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - A parity error hits a stamp pixel in the first exposure of a block,
       so the word is not written. In the second exposure the word no longer
       looks fresh, adds to the previous block's sum of ten samples, and the
       co-add gets about twice the signal. A parity error in the last
       exposure of block 0, a frame cut by a reset, a row lost to window
       overflow and a stamp enabled in mid-block fail the same way.
     - serious
     - A stored sum and minimum and maximum count only if written in the
       current block of the camera, and a stored co-add only outside block 0
       of a cadence. A pixel with a parity error is a sample that adds
       nothing. Stamp entries start only at their camera's next cadence.
     - Bench run ``test=accumulate``: parity errors at a word's first
       sample in exposure 0 of block 0 and at its last sample in exposure 9
       of block 1, and a row over ``ROW_WINDOWS``. ``test=workload``: a
       stamp written mid-cadence. ``test=resets``: core and camera resets
       that cut frames. No run puts a parity error in exposure 9 of block 0.
   * - D2
     - Camera 0 has a stamp on rows 0 to 7. The single frame-end scan loads
       row 0. At the end of row 0 the matcher swaps to the other set, which
       holds a row that never came, and the loader goes on to row 2. Row 1
       is lost in every frame.
     - serious
     - Two scans at a frame end, row 0 into the set used next and then row 1
       into the other, with every row-0 scan first. Row 0 is ready within
       1,355 cycles. The planned 2,520 cycles for row 1 do not hold, and the
       worst case is given in the specification, section Budgets.
     - Bench run ``test=loader``: windows on rows 0 and 1 of all four
       cameras, the four frame ends within one camera clock, and exactly one
       empty line between frames.
   * - D3
     - ``core_rst_n`` pulses while camera 0 is at row 40. The core restarts
       at row 0 and counts row 41 as row 0, and every stamp takes pixels
       from 41 rows too low. A camera reset alone empties the FIFO while the
       core's counters stay at row 40, and two frames count as one exposure.
     - serious
     - After either reset the camera's ingest writes nothing until a frame
       marker, and the camera's state in the core restarts from the next
       frame. The cut frame counts as an exposure (S4).
     - Bench run ``test=resets``: each camera reset alone in mid-frame at
       eight phases of the camera clock, a camera reset in the blanking,
       core and host resets in mid-traffic, and all resets together, then
       the later frames against the model. Bench run
       ``test=reset_transfer`` asserts camera and core resets over every
       core cycle of one FIFO word's transfer, ``test=reset_handshake``
       host and core resets over every cycle of one register handshake,
       and ``test=reset_length`` each reset at the minimum length and one
       core period shorter, with an access in its first cycle. Every run
       starts from a random state.
   * - D4
     - ``cam_line0`` reads 0 on the last pixel of row 99. Rows 99 and 100
       merge, and every later row of the frame is numbered one low. A
       spurious line marker shifts the count the other way.
     - serious
     - Parity covers both markers. Each line is checked against the
       programmed width and each frame against the programmed height. A
       mismatch or a marker with a parity error stops the frame and sets a
       flag.
     - Bench run ``test=markers``: a dropped line marker with and without a
       parity error, a spurious line marker, a short and a long line, a
       short and a long frame, and marker pixels with parity errors.
   * - D5
     - The host writes word 0 of entry 37 (address 74) on port 0 of the
       stamp table in the cycle in which the loader reads address 74 on
       port 1. The macro returns undefined data, and the entry is matched on
       a wrong row or camera, or as a guide window.
     - serious
     - The write waits one cycle when the loader's next read has the same
       address. A rewritten entry takes effect only when it starts again.
     - Bench run ``test=loader``: disabled words written over entries 128 to
       255 while the loader scans them. ``test=workload``: windows moved
       while all cameras stream. The register file asserts that no read and
       write of one address reach the macro at one edge. The ports cannot
       show which writes met a read, and no run places a collision at a
       known cycle.
   * - D6
     - Three 512x32 macros with two 60 um gaps and a 40 um east channel take
       2,209 um, against the 1,933 um of the east two thirds of a 2,890 um
       core. The stamp table, 683 um wide, then fits beside neither row.
     - serious
     - The columns are placed from the east edge, and the stamp table is
       turned R270 to 417 um wide in the west strip. In the first placement
       run the column left edges are at x = 768.7, 1,512.0 and 2,255.4 um.
     - Floorplan check on the first placement run: macro positions,
       orientations, channels and spacing. Its test cases with a turned
       macro and with a co-add bank in its edge channel fail.
   * - D7
     - A binned stamp at 55,000 DN sums 1,100,000 over 20 samples and is
       clipped at 1,048,575. Its co-add comes out low, with no mark.
     - minor
     - A saturated sum sets the co-add to 2^32 - 1, and every stamp packet
       carries the stamp's quality flags for the cadence.
     - Bench run ``test=accumulate``: binned stamps at full scale on camera
       2, one of odd width.
   * - D8
     - Seven of the nine read-address bits of a 512x32 macro are on its
       right and bottom edges, 320 to 417 um from the band. The stage-0
       address path goes around the macro and loses the memory's early
       offset, as the write data does.
     - minor
     - The pin description is corrected, and the stage-0 address path is in
       the budgets.
     - Runs layout-16, signoff-8 and classes-1: with the memories scaled to
       the slow corner, every path meets setup at ss_100C_1v60 with all
       offsets at 0 (worst +0.524 ns, outside every group). The stage-0
       read address keeps at least 9.2 ns and the write data 8.3 ns, and
       the worst read 2.1 ns, so no memory needs an early offset
       (specification, section Clock tree and skew schedule).
   * - D9
     - After power-up the stamp table holds random words. The loader acts on
       them, and guide packets go north every frame.
     - minor
     - A global enable and one enable for each camera, cleared by the core
       reset, gate the loader, the accumulator and both framers. Only
       entries written since the core reset with their enable bit set can
       start (V2).
     - Bench run ``test=workload``: a frame with the windows in place and
       nothing enabled sends no packet. Every bench run starts from a random
       state of its own seed (tb/README.rst), and the sign-off gate
       simulation runs every bench run on both netlists from random starts.
   * - D10
     - From a south-west entry the farthest clock pins are 3.8 to 4.1 mm
       away. At about 0.4 ns/mm at the slow corner, insertion delay is 3.0
       to 3.4 ns before any offset.
     - minor
     - ``core_clk`` enters mid-south, below the channel between the sum and
       min/max columns; the tree's first level stands in the middle of the
       band, and its root buffer at the south end of that channel.
     - Floorplan check: the ``core_clk`` pin lies in that channel (x =
       1,428.5 um). Clock report of run layout-16: core insertion 3.397 ns
       at ss, with the root at 1,423 um, 223 um and the first level at
       1,203 um, 1,243 um in the band; 3.295 ns on layout-12's placement
       (run layout-15).
   * - D11
     - A full adder's carry arc takes about 0.81 ns at ss_100C_1v60, and a
       20-bit ripple adder takes about 16 ns against a 13.3 ns loop stage.
     - minor
     - The sum adder is a parallel-prefix adder.
     - Run synth-3: no path of the accumulator loop is among the five
       latest of the timing report. Run classes-1: the loop keeps 2.312 ns
       at the slow corner.
   * - S1
     - At a camera's cadence end, entry 5, written mid-cadence, starts in
       the cycle in which the stamp framer begins its walk. The framer sends
       a packet of co-adds that the entry never accumulated. Entry 7,
       rewritten while its packet waits on a stalled east port, has its
       packet built from the new window with the old co-adds.
     - serious
     - At a cadence end every started stamp entry of the camera becomes
       send-pending before new entries start. The framer uses pending
       entries only. A host write to either word of a pending entry is
       refused: the table is unchanged, ``STATUS[0]`` is set and
       ``TABLE_ADDR`` still increments.
     - Bench run ``test=workload``: entry 5 written mid-cadence sends
       nothing for that cadence. Entry 7 rewritten while its packet waits
       on a stalled east port keeps its old window in the packet, the write
       is refused, and ``STATUS`` and ``TABLE_ADDR`` are read back.
   * - S2
     - A guide window is moved mid-cadence with ``cadence_blocks`` at 3,640.
       Under the cadence-start rule it restarts only after up to 36,400
       frames, and the attitude control gets no packets for it meanwhile.
     - serious
     - A guide entry starts at its camera's next frame start after a host
       write. Stamp entries keep the cadence-start rule.
     - Bench run ``test=markers``: with ``cadence_blocks`` at 3,640, a guide
       window moved mid-cadence sends packets again from the next frame.
   * - S3
     - Cameras 0 to 2 end a frame in the cycle in which camera 3 ends an
       ordinary line. Behind three row-0 and three row-1 scans, camera 3's
       scan ends after 7 x 280 = 1,960 cycles against its 1,536-cycle
       deadline, and its next row is matched against a stale set.
     - serious
     - Scans are served in the order frame-end row 0, ordinary next row,
       frame-end row 1, and a scan that has begun is finished. The matcher
       waits rather than use a set that is not loaded. The row-1 scans that
       this order delays are listed in the specification, section Known
       weaknesses.
     - Bench run ``test=loader``: camera 3 runs two lines behind the others,
       so its line ends meet their frame ends, and its rows are checked
       against the model. The matcher asserts that it never compares a
       pixel with a set that is not loaded. No run makes rows 0 short
       enough for the worst row-1 case.
   * - S4
     - A camera reset in the middle of an exposure cuts the frame. The plan
       said that the exposure is dropped, but the samples of the rows before
       the cut are already in the sums, and a block that does not count the
       frame would take eleven frames.
     - minor
     - Samples before the cut stay, and later rows miss that exposure. The
       cut frame counts towards the ten. An incomplete block adds sum minus
       minimum minus maximum when its count is at least 3, and sets the
       stamp's dropped flag.
     - Bench run ``test=accumulate``: a short line in exposure 4 within a
       stamp's rows on camera 1, with the outcome of each word against the
       model. ``test=resets``: frames cut by resets.
   * - S5
     - A word gets one valid sample s in a block, because of parity errors
       or cut frames. Sum minus minimum minus maximum is s - 2s, which wraps
       to 2^32 - s and ruins the co-add. With no valid sample the fresh
       minimum and maximum give 0 - 65,535.
     - serious
     - Only valid samples are counted. A block with fewer than 3 valid
       samples adds 0 to the co-add and sets the dropped flag.
     - Bench run ``test=accumulate``: a word of camera 1 with two valid
       samples in block 1.
   * - S6
     - ``core_rst_n`` is asserted while the register port writes the stamp
       table. A flip-flop with an asynchronous clear that drives ``csb0`` or
       ``addr0`` changes inside the macro's setup and hold window, and the
       macro writes a wrong word, possibly at another address. The entry
       stays wrong, because no reset clears the table.
     - serious
     - Flip-flops that drive macro pins have no asynchronous reset, and a
       core reset changes those pins only at a clock edge. The rule is kept
       by construction, because RTL simulation cannot show the race.
     - Memory-pin check: passes on the placed netlist with 454 pins on 8
       macros, and fails on its test case, an address bit from a flip-flop
       with an asynchronous clear.
   * - V1
     - The frame end after which a camera starts processing raises only a
       cadence start, because the camera was not yet processing. Guide
       entries started at frame ends only, so none was started during the
       first processed frame, and that frame sent no guide packets (frame
       count 0 missing).
     - serious
     - A cadence start also starts the camera's guide entries, so they start
       at the first processed frame.
     - Found and covered by bench runs ``test=workload`` and
       ``test=registers``.
   * - V2
     - The host writes word 0 of entry 255 with the enable bit clear. The
       entry still counted as written, started and became pending at the
       frame end, and its guide packet was sent.
     - serious
     - The written flag of an entry takes the enable bit of each word-0
       write, and is cleared by the core reset. Only a written entry can
       start.
     - Found and covered by bench run ``test=registers``.
   * - V3
     - Camera 1 presents its frame marker and its reset ends 1 ns later. The
       ingest's input register was still held by the reset synchroniser, so
       the marker was lost, the ingest waited for the next frame's marker,
       and two frames became one cut exposure.
     - serious
     - Two input flip-flops without reset, as deep as the reset
       synchroniser, stand ahead of the ingest's input register, so the
       marker reaches the ingest as it leaves reset.
     - Found and covered by bench run ``test=resets``.
   * - V4
     - The loader raised the window overflow flags when it scanned a row,
       one or two line times before the row. The flag appeared for a row not
       yet reached, and for rows that a frame never reaches (after the last
       frame end, or in a stopped frame).
     - minor
     - The matcher keeps the loader's overflow with the camera and set, and
       raises the camera and frame flags when the row's first pixel is taken
       while the camera processes, the frame is not stopped and the row lies
       within the programmed height. The stamp's overflow quality flag is
       still set at the scan (the specification, section Known weaknesses).
     - Found by bench run ``test=workload``. Covered by ``test=accumulate``,
       which has a row over the limit in every frame of camera 3.

The first review also worked these cases through and found them to hold:
forwarding over one, two and three pixels with writes four cycles after the
address, binned pairs back to back, the split into two banks, the co-add
without forwarding, co-add headroom for 3,640 blocks, the framer's deadline
of ten frames, guide halves by frame parity, the four-phase handshake, the
skid-buffered ready inputs, the core area and the pin counts per side, the
memory read and loop budgets, the east port's time inside the block, the
loader's ordinary schedule, and hold on the memory outputs, which launch on
the falling edge. The budgets are derived again in the specification,
section Budgets.

Release 1.1
-----------

The change of release 1.1 (specification, section Release 1.1) was reviewed
before its RTL was written, by a reviewer who had no part in it and had only
the requirements, the specification and the change. The cases worked were a
camera reset asserted and released at each point of a ``core_clk`` cycle and
of a FIFO word's transfer, with either outcome of each synchroniser; each
side's reset alone and both together; a guide frame that ends at each point
of the previous frame's readout, and two in a row; a stamp word that misses
its last sample of exposure 9 by a cut, a stopped frame and a row overflow,
in each bank; and the hold and scan of the new logic at ff_n40C_1v95. R1 to
R6 are its findings. The fixes are in the specification and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A camera reset of 10 ns that falls between two ``core_clk`` edges is
       missed by the read side's synchroniser. The write side clears its
       pointer, the read side keeps its own at 6, and three edges later
       the FIFO reads as 26 stale words, old markers included. The
       documents still said that such resets pass, that the read-side
       reset select mutant cannot be killed, and that every reset clears
       its flip-flops at once.
     - minor
     - The weakness now says that the minimum reset length is needed and
       why. The mutant's excuse and the stale RTL-freeze pointer are gone.
       The interface specification, section Resets, says that the FIFO's
       read side clears two or three ``core_clk`` edges after the camera
       reset falls.
     - Bench run ``test=reset_transfer``, whose last sweep resets a camera
       for the minimum length at eight offsets in a core cycle and around
       a word's write while the FIFO holds words, with the FIFO's
       empty-at-edge assertion; ``test=reset_length``. A reset below the
       minimum is not run, since its outcome is unspecified.
   * - R2
     - Frame F of camera 0 waits behind a stalled camera 1, and frame F+1
       is lost. Read as written, F's packets would carry the lost flag and
       F+2's would not.
     - minor
     - The lost flag is copied with the frame's other flags when the frame
       end is taken, so F keeps its own flags and F+2 carries the loss.
       Both documents now say so.
     - Bench run ``test=guide_lost``.
   * - R3
     - The cycle at which a frame end counts as lost was given two ways
       ("still being sent" against "readout still running"), frame ends of
       a camera that is not processing were not covered, and the register
       described the count as frames that got no packets.
     - minor
     - The busy window is defined to the cycle (from the cycle after a
       frame end is taken to the cycle after its walk passes entry 255;
       words in the output buffer do not count). Only the frame ends of a
       processing camera reach the framer, so only those are counted.
       ``GUIDE_LOST`` counts frame ends that the framer did not take.
     - Bench run ``test=guide_lost``; the reference model follows the
       same window.
   * - R4
     - A short frame and a disabled camera also leave a word without its
       last exposure-9 sample, the interface did not name the stopped
       frame, and a row overflow does show in the packet by its overflow
       flag.
     - minor
     - One list of causes in both documents, with the overflow flag named
       as the only mark.
     - None: the behaviour is unchanged from release 1.0, whose bench runs
       ``test=markers`` and ``test=accumulate`` cover cut, stopped, short
       frames and overflow.
   * - R5
     - The reason given for not fixing the missed block end claimed that no
       word has room to record a block end, but the count can be written
       as 0 at each word's last sample of exposure 9, and a stale tag with a
       count other than 0 at the next block's first sample then marks the
       words that missed it.
     - minor
     - Attempted in a copy and not taken, and the reason restated. As an
       ECO it adds two flip-flops and 32 copied cells and changes the count
       bits of both sum memories' write data. The co-add would still lose
       the block, the flag misses the last block of every cadence and a
       word that also misses its next first sample, marks about 1 in 64
       stale words falsely, and a fresh synthesis of it misses the
       accumulator's stage 3 by 0.34 ns. The weakness stays listed.
     - Run eco-flag (synthesis and cone count of the attempt; the eleven
       release 1.0 bench runs pass on it, and none makes the flag fire).
   * - R6
     - The new weakness text cited a run record by its file name.
     - minor
     - Cited by its title.
     - None.

The review also found these to hold: a camera reset at every phase with each
synchroniser outcome (the read side is closed no later than the cleared
pointer can arrive), a reset of exactly the minimum length, each reset alone
and both together in every release order, guide losses while queued, during
the drain delay, mid-walk and twice in a row, and hold on the new scan paths.
It named two conditions that the FIFO fix rests on, now stated in the
specification, and assumed that no new flip-flop joins a scheduled group,
which the ECO's scan threading now excludes.

Release 2.0
-----------

The change of release 2.0 (specification, sections Cosmic-ray stage and
Release 2.0) was reviewed before its RTL was written, by a reviewer who had
no part in it and had only the requirements, the specification and the
interface specification with the change. The cases worked were each cause
of a missed sample in each bank, a binned stamp of odd width, the last block
of a cadence, two and four cameras ending blocks together, a block end that
meets the next frame's first pixels, a camera disabled and enabled again
across a block end, each domain's reset alone during a walk, the
accumulator's four cycles and its back-to-back forwarding with the walk's
slots, the walk's budget against the blanking with ``ROW_WINDOWS`` at 8 and
16, and hold and scan of the new logic at ff_n40C_1v95. W1 to W11 are its
findings. The fixes are in both specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - The walk reads bank 0 at an edge at which a camera-1 token reads
       bank 1. Both need the one set of stage-2 capture and stage-3 result
       registers; if the token keeps them, camera 1's sums go into the
       walked word's co-add.
     - serious
     - The walk takes stage 0 only at an edge at which no stamp token
       enters it, in either bank. The budgets count the streaming cameras
       against all slots.
     - Bench run ``test=block_ends,disable_at_cadence_end`` (four cameras ending blocks while others stream); the accumulator's assertion that the walk never shares a stage-0 edge with a token, in every bench run
   * - W2
     - With 250 enabled stamps of height 0 the walk reaches its last word
       1,536 cycles after the block end, when the next frame does. With
       three cameras streaming, one layout takes 1,564 cycles before any
       host access. The budgets had assumed a word in every entry and
       charged the host one cycle in twelve as 25 cycles.
     - serious
     - The matcher holds a walked camera's words in its FIFO until its walk
       is done, so the walk never meets its own camera's pixels. The
       budgets are derived again (1,450 cycles for four cameras without
       empty stamps, 1,654 and 1,720 in the worst legal layouts, where the
       FIFO overflows and the frame is cut with its flag).
     - Bench run ``test=block_ends,disable_at_cadence_end`` (984 words in 22 entries ended within one blanking); the matcher's assertion that a walked camera is never picked. The hold itself is not exercised by a sign-off run (specification, Known weaknesses)
   * - W3
     - A word discarded by a late walk in block 0 keeps the previous
       cadence's co-add, which the next block's walk then adds to.
     - serious
     - The hold of W2 leaves no late walk, and the discard is gone.
     - None needed: no word is discarded any more
   * - W4
     - A core reset restarts the block tags at 0, so a word left by a walk
       that the reset cut holds tag 0 and count 10 and counts at once in the
       first block after the next enable.
     - serious
     - After every core reset the walk clears all 1,024 sum words, and no
       camera starts until that is done. Every walked word is cleared too.
     - Bench runs ``test=reset_length`` (every reset alone at the minimum length within block-end walks) and ``test=throughput,registers`` (a camera's frame end within the sweep)
   * - W5
     - A stop one frame after a cadence end, while the framer still sends
       that cadence, made the stop's walk overwrite the co-adds and flags
       being sent, and the stopped cadence was never sent.
     - serious
     - A stop's block end is held until the framer has sent the camera's
       previous cadence, and the camera cannot start again before its walk.
     - Bench run ``test=block_ends,disable_at_cadence_end`` (stops at a cadence end, within a cadence and after a lone cadence start); the framer's assertion that it queues a camera only after its walk
   * - W6
     - A stop by ``CONTROL[0]`` made the entries pending, but no stamp
       packet could start with the global enable clear, so the entries
       stayed locked against host writes.
     - serious
     - The walk and the stamp framer finish a cadence that has ended
       whatever the enables are.
     - Bench run ``test=block_ends,disable_at_cadence_end``, which stops every camera by clearing ``CONTROL``
   * - W7
     - A select between the stage-3 registers and the sum memory's pins
       breaks the memory-pin rule.
     - minor
     - The write-back goes through the stage-3 registers only.
     - ``make check-memory-pins`` on the placed and final netlists
   * - W8
     - The co-add update had no budget; the same arithmetic missed by
       1.297 ns with ideal clocks in run synth-3.
     - minor
     - The update takes two cycles (E3 and E4, written at E5), with a
       budget row.
     - Sign-off's slack check on the final layout; the update paths lie in the internal class of run classes-2 (1.040 ns at worst)
   * - W9
     - A stamp overlapped by a lower-numbered one, or outside the
       programmed geometry, reports dropped in every packet, and the
       documents did not say so.
     - minor
     - The interface specification says so.
     - documents only
   * - W10
     - Stale text: the overrun flag still said the framer clears co-adds,
       a weakness used the old five-cycle update, and block ends "in one
       cycle" cannot happen.
     - minor
     - Reworded.
     - documents only
   * - W11
     - The size estimate named no base and left out release 1.1's logic.
     - minor
     - The estimate counts from release 1.0's synthesized netlist with
       release 1.1's logic (about 46,200 cells).
     - First synthesis of the RTL, 50,083 cells (run layout-19); the specification's section Size corrects the plan to about 50,000 with the reason

Release 2.1
-----------

The change of release 2.1 (specification, sections Budgets and Release
2.1) was reviewed before its RTL was written, by a reviewer who had no part
in it and had only the requirements, both specifications and the change.
The cases worked were each worst layout of the walk's budgets in each bank
and at ``ROW_WINDOWS`` 8 and 16, a walk that meets the next frame's first
pixels of its camera, a host write to the entry being walked and to another
entry of that camera, register reads during a walk, a held stop followed by
a re-enable, a stamp overrun, empty and over-long entries enabled and
disabled across a block end, entries that wrap modulo 1,024, a binned stamp
of odd width, each domain's reset alone during a held walk, and table
writes cut by a reset during the check read. No legal layout was found that
needs more than 1,700 cycles. R1 to R12 are its findings. The fixes are in
both specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Camera 0 stops while the framer still sends its last cadence, and is
       enabled again. The stop's block end waits for the framer and is
       then walked for about 1,600 cycles while three cameras stream. The
       matcher holds the stopped camera, so its next frame end, and with it
       the row-0 scan of the first frame after the re-enable, comes only
       after the walk. The scan ends after the FIFO has overflowed, and
       that frame is cut.
     - serious
     - A camera that is not processing is not held. It makes no tokens, so
       the walk still meets none of its pixels, and the matcher keeps its
       enables taken as clear until the walk is done.
     - Bench run ``test=entries,walks`` (a held stop of camera 1 behind a
       stalled east port, re-enabled, started after the stall); the
       matcher's assertion that no processing camera is picked while its
       walk waits
   * - R2
     - The host rewrites an entry, word 0 then word 1, and a cadence start
       of its camera falls between the two writes. The entry starts with
       the new word 0 and the old word 1, the rows loaded at once keep that
       geometry, and its pixels go to another entry's words with no flag.
     - serious
     - The write to word 0 stops the entry, and only the write to word 1
       arms it, from both words after a read of word 0. An entry that the
       host has not written in that order since the core reset never
       starts.
     - Bench run ``test=reset_handshake,empty_entries`` (words written in
       both orders, a cadence start between an entry's two writes); it
       fails on release 2.0's RTL
   * - R3
     - A write to word 1 of entry 7 is cut by a core reset. After the reset
       it is made again at table address 0, word 0 of entry 0, with base
       bits as enable, camera and kind, and entry 0 can start with that
       geometry although the host never uses it.
     - serious
     - Fixed by R2: a write to word 0 stops entry 0, and it can start only
       after the host writes its word 1.
     - Bench run ``test=loader,cut_table_write,cadence_order`` (a write to
       word 1 of entry 7 cut by a core reset); on release 2.0's RTL entry 0
       starts and is sent
   * - R4
     - A table write cut by a host reset is made twice. A cut write to word
       0 puts its data into word 1 of the same entry, which is then armed
       with a word 1 that the host did not mean.
     - minor
     - The interface specification (section Resets) states what each cut
       write leaves and that the host writes those entries again.
     - Not tested; the outcome follows from R2's arming rule
   * - R5
     - The 1,710 cycles of the blanking and the FIFO were counted from the
       frame marker's arrival in the FIFO, while the walk counts from the
       block end, up to 10 cycles later.
     - minor
     - Budgets counts 1,700 cycles from the block end; the worst margin is
       75 cycles.
     - Bench run ``test=throughput,registers,stream_walk``: the walk took
       1,573 cycles and held camera 0 about 34 cycles past its blanking,
       with no frame cut
   * - R6
     - The worst layout gave all 256 entries to the walked camera, so the
       streaming cameras had none.
     - minor
     - The layout has 252 single-word entries and one entry for each
       streaming camera: 1,625 cycles.
     - Bench run ``test=throughput,registers,stream_walk`` runs that
       layout; ``test=markers,worst_walks`` runs the four-camera one (1,370
       cycles)
   * - R7
     - 256 entries of 1,024 words on the same words are all armed, and the
       walk takes about 262,000 cycles, holding every camera whose block end
       comes meanwhile.
     - minor
     - Shared words stay unspecified; both specifications state this
       outcome.
     - None: shared words are outside the interface
   * - R8
     - Known weaknesses still listed over-long entries as walked in full,
       and the matcher's hold as exercised by no run.
     - minor
     - The over-long item is replaced by the shared-word case of R7. The
       hold is now exercised: a copy of the RTL without it fails
       ``test=throughput,registers,stream_walk`` (12 mismatches, the entries
       walked last lose the next frame's first pixels).
     - Run nohold-1 (that copy, the twelve sign-off runs)
   * - R9
     - The deeper FIFO adds about 1,344 flip-flops, but the size and the
       reset text were not updated.
     - minor
     - Size is corrected at the first synthesis (54,520 cells, run
       synth-21). The interface specification's Resets says that up to 32
       waiting words are dropped by a reset. The FIFO proof runs at depth
       32.
     - No bench run needs more than 16 words: the deeper FIFO covers host
       writes to word 1 at their fastest rate through the worst walk, which
       no run makes (specification, Known weaknesses)
   * - R10
     - ``CAMERA``\ N after a stop inside a cadence is unspecified.
     - minor
     - The interface specification (section Enables and the register
       table) gives the RTL's rule: the stop's frame end steps the
       exposure and block like any processed frame's, the cadence count
       steps only at a cadence's last block, and all three hold until the
       camera starts again.
     - Bench runs ``test=entries,walks`` and ``test=guide_lost,overrun``
       read ``CAMERA``\ N after stops within a cadence and after a held
       stop
   * - R11
     - Known weaknesses said both that the cameras' block tags differ and
       that another camera's tag matches 1 in 64.
     - minor
     - The sum word keeps only the tag, each camera steps its own, and two
       cameras' tags can be equal; the item says so.
     - None at the ports: a tag shows only through a word that entries of
       two cameras share, whose outcome is unspecified. Cameras enabled
       together carry equal tags in every run in which they start
       together
   * - R12
     - With ``cadence_blocks`` at 1 the two sentences on the stamp overrun
       describe one event ambiguously.
     - minor
     - The interface specification (section Stamp packets) gives the RTL's
       rule in order: the cadence being sent goes on under its own number
       with the new co-adds and flags, the cadence that ended meanwhile
       sends nothing under its number, and a camera without stamp entries
       can raise the flag behind the queue.
     - Bench run ``test=guide_lost,overrun`` (one-block cadences, east
       port held from one cadence end past the next)

Release 3.0
-----------

The plan of the 100 MHz grade (specification, section Speed grades) was
reviewed before its RTL and flow changes landed, by a reviewer who had no
part in it and had the requirements, both specifications, the grade's plan,
its constraints and sign-off configurations, and the timing reports of the
trial layouts behind its figures. The cases worked were each timing class
of the plan at ss_100C_1v60 at 10 ns, hold at ff_n40C_1v95 out of every
early group, an early memory against its read address and write data,
insertion with the offsets, the 75 MHz sign-off of the same layout, shift
mode with the schedule in place, each reset alone at its minimum length,
the ``scan_in`` exception and its proof, and the cycle budgets. The
reviewer ran the project's clock report on the trial layouts with the
flow's extraction and with parasitics extracted as sign-off extracts them,
the sign-off command's timing and crossings checks on layout-27 at both
grades, and an edge-level model of the register handshake. G1 to G10 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The stamp table is scheduled 600 ps early. The tree stage moves its
       two clock pins up two levels, onto mid-tree nets whose drivers stand
       602 um and 450 um away, one of them shared with 15 window gate
       copies. At ss their slew is 0.579 and 0.555 ns against the 0.5 ns
       limit, so sign-off's electrical check fails at both grades and in
       both modes, and the macro's view is read at 14 times its last slew
       point.
     - serious
     - Every offset stays at 0. The stamp table's read meets by 0.895 ns
       at 0 (layout-26), and the tree has no level near the macro to take
       it early from. The schedule's reasons are in the specification,
       section Schedule at 100 MHz.
     - Sign-off's electrical check on the release layout; the clock
       report's group table
   * - G2
     - At 100 MHz the repairs lengthen the core tree. Insertion at ss is
       3.377 ns on layout-26 and 3.472 ns on layout-27 with the flow's
       extraction, and 3.508 and 3.606 ns on parasitics extracted as
       sign-off extracts them, whose vias have resistance. Both trials miss
       the 3.5 ns limit on the parasitics that sign-off judges, and the plan
       gave the tree no budget at 100 MHz.
     - serious
     - The early stamp table, which cost 95 ps, is dropped (G1). The clock
       report also runs on sign-off's parasitics in ``make signoff``
       (``make clock-report-signoff``) and holds insertion to 3.5 ns
       there. The plan gives the tree a row in Budgets at 100 MHz.
     - ``make clock-report-signoff`` in the record and release runs
   * - G3
     - In camera 2's segment of chain 0 the last flip-flop before the
       lockup latch back to ``core_clk`` is ``u_fifo.u_write_open.meta``,
       the first stage of a synchroniser, which then feeds the latch as
       well as its second stage. Sign-off's crossings check fails at both
       grades. The stitch kept only each chain's end off a first stage.
     - serious
     - The stitch also keeps every flip-flop ahead of a lockup latch off a
       first stage, by trading it with the nearest earlier flip-flop of
       its domain (specification, section Scan and clock gating).
     - Sign-off's crossings check (run crossings-1 on layout-29)
   * - G4
     - A 2 ns ``host_rst_n`` at 75 MHz while the core still holds done for
       a finished read of register A. The host side leaves reset with its
       done synchroniser cleared, raises the request for the next read of
       register B, and samples done while the core still holds it, so
       ``reg_ack`` rises with A's data. The plan said that only the camera
       resets have a minimum length.
     - serious
     - ``host_rst_n`` has a minimum length too: three core periods and
       both crossing bounds less two host periods, 26.7 ns at 75 MHz and
       10 ns at 100 MHz (specification, section Cycle budgets at 100 MHz).
       The chip top's 26.7 ns serves both grades.
     - Not covered by release 3.0's bench, which was locked. Release 3.1:
       the sweep of ``test=reset_handshake,empty_entries`` cuts a read by a
       host reset of each grade's minimum in every host cycle and raises a
       read of another register as it ends; it fails on a copy whose host
       side keeps its request through the reset and on one whose request
       crossing takes a core cycle more than its bound (runs resets-3 and
       resets-4)
   * - G5
     - The run record quoted the tree stage's estimate for the stamp
       table's offset (36 ps). After routing the group lay 137 ps from it,
       13 ps inside the limit.
     - minor
     - Offsets are recorded from the clock report of the routed layout.
       With every offset at 0 the case no longer arises.
     - The clock report's group table
   * - G6
     - The plan's host share of a walk takes two port-0 cycles an access,
       although it states three for a write to word 1 that meets the
       loader's read of its address. Such writes repeat at best every 21
       core cycles at 75 MHz and 26 at 100 MHz, so the share is 85 and 67
       cycles, and the one-camera walk takes 1,646 cycles at 75 MHz, 54
       inside the 1,700.
     - minor
     - The walk rows of section Budgets and of Cycle budgets at 100 MHz
       are derived again with three port-0 cycles a word-1 write; no target
       breaks.
     - Derivation only. No bench run writes word 1 at the host's fastest
       rate through a walk.
   * - G7
     - The proof named for the ``scan_in`` exception was the equivalence
       of the placed netlist, which the clock tree and the ECO's repairs
       change after it.
     - minor
     - The constraints name sign-off's equivalence of the final netlist
       against the RTL with ``scan_en`` held at 0, in which ``scan_in``
       reaches no register.
     - Sign-off's equivalence check
   * - G8
     - At 75 MHz ``scan_out`` moved from 10 to 8.7 ns in func, which nothing
       asks for, and the recorded figures of the 75 MHz sign-off and its
       schedule text no longer hold for the new layout.
     - minor
     - ``scan_out`` keeps 10 ns at 75 MHz and takes the east port's 6.5 ns
       only at 100 MHz. Both grades are recorded again (``--record``), and
       the schedule's reasons are given for the one tree of both grades.
       The ``scan_in`` exception holds at both grades, since its cause is
       the same.
     - The record runs of both grades
   * - G9
     - The loop's figure set 6.77 ns of stages on layout-26 against
       9.47 ns on layout-22, which includes clock-to-output and setup.
     - minor
     - The stages are compared: 6.77 against 8.26 ns, 1.5 ns faster.
     - Text only
   * - G10
     - The integration notes and the interface give release 2.1's figures
       only: one core period, insertion, port budgets, reset bounds, one
       functional SDC view, and a sum-word clear of 77 us where it takes
       13.7 us at 75 MHz and 10.2 us at 100 MHz.
     - minor
     - The integration notes give each figure by grade, and name the
       functional SDC of each grade beside the views that serve both.
     - ``make check-views`` at both periods

The review also found these to hold: every figure of the plan's budget
table against its runs, the means of every class on both trial layouts,
hold out of the early memory and its read address and write data, skew
outside the groups, shift mode with its lockup latches, the 75 MHz sign-off
of layout-27 apart from G1 and G3, the camera and core resets at their
lengths, the held register fields, and the cycle budgets apart from G6.

Release 3.1
-----------

The testbench's plan for both grades (testbench description, sections
Timing at both grades and the tests' own sections) was reviewed before the
bench's changes landed, by a reviewer who had no part in the bench and had
the requirements, both specifications, the bench's description and the
plan. The cases worked were each run against what its name says it tests
at 13.333 and 10 ns, the throughput window against what the core takes,
each reset at its grade's minimum, the held stop's end and the outcomes
that depend on the seed, with every figure recounted from the budgets. T1
to T9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The round-robin part of ``cadence_order`` gives every camera a guide
       window, and the guide framer passes the whole table for each of the
       four frame ends, about 786 cycles each and 3,150 for four, against a
       frame of 3,072 cycles at 13.333 ns. Camera 0 is served last, its
       next frame end is lost, and the check of the packets' cameras fails
       at every seed on the correct RTL.
     - serious
     - The processed frames of that part have two lines of blanking, so
       the four passes end before the next frame ends at both grades.
     - ``test=loader,cut_table_write,cadence_order``, 13 seeds at both
       grades (run order-1)
   * - T2
     - The frames that sample the enables after the power-up were placed
       against the end of the clear (1,024 cycles), but the model cannot
       judge a frame end up to 1,040 cycles. At 10 ns the moved frame of
       ``throughput`` ends 1,027 to 1,030 cycles after the release, inside
       that window, so the model reports it and the run fails.
     - serious
     - ``enabling_frames`` predicts each camera's next frame end and holds
       a frame that would end in the window until the clear is over. The
       round-robin part sends its marker 1,024 core cycles after the
       power-up returns, after the release, and the model reports any frame
       end in the window.
     - ``test=throughput,registers,stream_walk`` and ``test=entries,walks``
       with 13 seeds at both grades (runs timing-1 and timing-2); order-1
   * - T3
     - The throughput figure was the rate that the cameras offer (1.0006
       pixels a cycle). With 128 FIFO words of slack the window proves only
       990 pixels per 1,000 cycles, and a core that takes 0.995 pixels a
       cycle would set no flag and print 1000.
     - serious
     - The figure comes from a new measurement: a burst of 412 words that
       keeps every FIFO non-empty, timed from its first pixels to the
       first guide packet against a calibration frame with the same
       latencies. The window stays as a check.
     - ``test=throughput,registers,stream_walk``: 1000 at 13 seeds at both
       grades; copies that lose a cycle in 200 and in 400 read 995 and 997
       and fail (runs take-1 to take-3)
   * - T4
     - At 13.333 ns the plan changes the traffic of five runs, which must
       stay as in release 3.0.
     - minor
     - Each change has its reason in ``tests/cases/bench_digests_75mhz.txt``
       (seven runs in the end, with ``throughput`` and ``overrun``), and every digest before
       the changed test must still match.
     - ``make check-bench-digests`` on the record run (release record of
       release 3.1)
   * - T5
     - In ``entries`` camera 0's marker of exposure 9 comes at camera clock
       319, not 512, so the margin of the host work over the stall's start
       is 1.6 us at 100 MHz and not 7.4 us.
     - minor
     - The host work starts 8 us (13.333 ns) or 6 us (10 ns) after camera
       1's row 0 begins, and the figures are corrected in the bench's
       description.
     - ``test=entries,walks``, 13 seeds at both grades (run timing-2)
   * - T6
     - The bench's 26.667 ns is 33 ps under the interface's 26.7 ns. At
       100 MHz one core period less than the host reset's 10 ns leaves
       nothing, so no shorter host reset is played. At
       ``+period_ns=10.002`` the camera reset of 20.000 ns is under two
       periods.
     - minor
     - The interface gives the minimum as two core periods of the 75 MHz
       grade, 26.667 ns. The untested shorter host reset at 100 MHz is a
       known weakness. Sign-off runs at exactly 10.0 ns.
     - ``test=reset_length`` at both grades (run resets-1)
   * - T7
     - At 100 MHz ``host_clk`` keeps one phase against ``core_clk``, so a
       host reset asserted just before a core edge is never played. The
       plan bounded a loader scan as at least 271 cycles, where it takes at
       most 271.
     - minor
     - The one phase is a known weakness (specification, section Known
       weaknesses). The held-word resets fall 75 core cycles after the
       word's write, inside a scan of at least 263 cycles.
     - ``test=reset_handshake,empty_entries`` (run resets-1)
   * - T8
     - The walk tests run their cameras at 60 ns at 10 ns, so none tests
       the 100 MHz grade's own 2,048-cycle blanking, and the plan did not
       say that 80 ns is restored before ``cadence_order``.
     - minor
     - Every test after the first starts with 80 ns camera clocks (the
       bench's reset between tests). The 60 ns walks are a known miss of
       the bench, and the runs with 80 ns cameras test the 2,048-cycle
       blanking.
     - ``test=loader,cut_table_write,cadence_order`` at both grades
   * - T9
     - The held stop's end was stated only as the cadence having been
       sent. The plan's bound holds for every queue order, with about 400
       cycles before frame 24's end and 550 after frame 25's, but it is a
       bound, and the hold of ``stream_walk`` at 10 ns is about 29 cycles,
       not 34.
     - minor
     - The interface specification (section Enables) states when the
       framer stops being busy and when a held stop ends, with the bounds
       seen at the ports, and the model reports a frame end between them.
       The hold is given as measured.
     - ``test=entries,walks`` with 13 seeds at both grades; copies whose
       stop is never held or ends late fail (runs walks-2, notheld-1,
       late-1); ``stream_walk`` holds camera 0 for 35 and 30 cycles (run
       walks-3)

The review found the held stop's statement to match the RTL, and the
enabling frames at 13.333 ns to lie clear of the window that the model
cannot judge.
