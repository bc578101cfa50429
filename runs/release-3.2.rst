Release 3.2
===========

Release 3.2 mends five faults of release 3.1's RTL that RTL simulation
showed against the interface specification, the integration notes and the
requirements, and one path that no timing run had timed. All six changes
went into one revision of the RTL (commit c92e1bb), laid out once from
synthesis (layout-32) and signed off at both grades. This record gives the
cause of each, the test that now shows it, and the runs that decided the
release. The documents state the design as it now is.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - test: release 3.1's RTL against release 3.2's
   * - a guide entry written during frame f and started at frame f+1's
       start is sent with frame f's data when frame f+1's end is lost
     - every frame end of the camera set the pending flags, including one
       that the guide framer did not take; now only ``frame_taken``
       (``frame_end & ~busy``) does
     - ``guide_pending``: ``unexpected guide packet: camera 0 entry 54, 7
       words`` at both grades; passes (run framers-1)
   * - a stamp entry started with cadence 1 is sent under cadence 0's
       number when cadence 1 ends during an overrun
     - every cadence close set the pending flags, including one that the
       stamp framer skipped; now only ``cadence_taken`` (``cadence_close &
       ~armed``) does, and the walk of the skipped cadence's last block
       still takes the entries that the framer has still to send
     - ``stamp_pending``: ``register 02 reads 00000081, model 00000080``,
       then ``unexpected stamp packet: camera 3 entry 20, 8 words``; passes
       (run framers-1)
   * - four cameras with one-row frames at the least blanking lose guide
       frames with the north stream always ready
     - the guide framer walked all 256 entries three cycles each for every
       frame end, about 770 cycles; it now searches the camera's pending
       guide entries sixteen a cycle, 42 cycles for a frame end without
       packets
     - ``short_frames``: ``GUIDE_LOST`` reads 00040000 and 03080403 at
       13.333 ns, 04030200 at 10 ns; passes (run framers-6)
   * - a frame marker that meets a still-full FIFO after an overflow is
       lost, so the camera's exposure count falls behind
     - the ingest dropped the cut notice that it owed when a pixel came
       while the FIFO was still full; it now counts the notices owed (up
       to 255) and writes each once the FIFO has room
     - ``owed_notices``: ``CAMERA2 reads 00010002 after 13 frames, expected
       00010003`` at both grades; passes (run notices-1)
   * - the check ``a_read_reset_at_edge`` fails in scan test
     - it was qualified by the core reset alone, while in scan test the
       read side takes both resets from the ports; it is now qualified by
       ``scan_mode`` too
     - ``scan_reset``: ``Assertion failed in
       spu_tb.dut.g_camera[1].a_read_reset_at_edge``; passes (run
       notices-1)
   * - the camera reset's path through the FIFO's read side into the
       matcher is never timed
     - ``u_read_reset.q`` was the asynchronous clear of the read side, and
       the timer reports no path through a clear arc by default; the camera
       reset is now a synchronous clear on ``core_clk``, and only the core
       reset clears the read side asynchronously
     - ``make check-reset-paths``: 128 paths on release 3.1's netlists, none
       on release 3.2's (run paths-1)

Each test is in the bench's sign-off runs: ``stamp_pending`` ends
``block_ends,disable_at_cadence_end``, ``short_frames`` ends
``reset_handshake,empty_entries``, ``guide_pending`` ends
``guide_lost,overrun``, ``owed_notices`` ends ``accumulate`` and
``scan_reset`` ends ``resets``. Every test passes at both grades with its
sign-off seed and with seeds 101 to 112 (runs framers-3 and notices-2), and
the bench as a whole passes at both grades (run bench-10 and the record
runs). The testbench description gives each test and its known misses.

The model made the same mistake as the RTL for the first two faults: a lost
frame end and a skipped cadence end made every started entry pending. Both
rules now leave the flags alone. With the old rules on release 3.2's RTL
``stamp_pending`` fails at both grades; ``guide_pending`` passes either way,
so no run shows the guide rule of the model by itself. The new guide walk
also uncovered a fault of the bench: ``throughput`` moved the camera clocks
while a camera still drove its blanking, which the old walk's long drain
had hidden; it now waits for every camera's queued cycles.

``short_frames`` runs four parts of 8 frames. The fault description gave 30
frames a part; 8 fail release 3.1's RTL in the same parts at both grades
and take 6.4 s of processor time at 13.333 ns against about 28 s (run
framers-6).

The guide framer's time
-----------------------

A print of the walks in a copy of the RTL (run framers-4, seed 10) and a
harness of the guide framer alone gave the same counts at both grades: a
frame end that finds the framer idle keeps it busy for 42 cycles without
packets, the four walks of a shared frame end end 141 cycles after the
first frame end without entries and 525 with four packets of two words on
each camera, and a packet of n words costs 13 + b + 4n cycles, b being the
bits of the window's width. The interface specification now gives these
counts and the limit on guide entries that the host keeps at each grade.

Frames whose markers met a full FIFO reach the matcher one row-0 scan
apart, about 270 cycles, once the FIFO has room. The guide framer takes
each only if the camera's previous frame end is done by then. In a copy of
``owed_notices`` with two 64-pixel guide windows on the camera, the second
of each pair was lost and counted in ``GUIDE_LOST`` (0x00020000). The
interface states this, and the specification lists it as a known weakness.

The untimed reset path
----------------------

OpenSTA times a path through a register's asynchronous clear only with
``sta_preset_clear_arcs_enabled`` set, which neither the flow nor the
sign-off command sets. With it set, on each layout's own extraction and the
functional constraints of each grade (run paths-1):

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 16 18

   * - layout, path
     - grade
     - setup at ss
     - hold at ss
     - setup at ff
     - hold at ff
   * - layout-31, through the read side's clear pins
     - 75 MHz
     - +1.718 ns
     - +3.974 ns
     - +9.361 ns
     - +1.204 ns
   * - layout-31, through the read side's clear pins
     - 100 MHz
     - **-1.615 ns**
     - +3.974 ns
     - +6.028 ns
     - +1.204 ns
   * - layout-32, through ``read_clear``
     - 75 MHz
     - +4.476 ns
     - +3.202 ns
     - +10.249 ns
     - +0.936 ns
   * - layout-32, through ``read_clear``
     - 100 MHz
     - +1.143 ns
     - +3.202 ns
     - +6.916 ns
     - +0.936 ns

Release 3.1's 100 MHz grade therefore missed this path: at ss and 10 ns 316
core_clk endpoints fail, 268 matcher registers and the 48 read pointer
registers of the four FIFOs, worst from ``g_camera[3].u_read_reset.q``
through ``read_gray[3]/RESET_B`` to ``u_matcher.request_row[0][0][3]``.
With the timer's default the same query finds no path. On layout-32 no path
from the four ``u_read_reset`` registers reaches a clear pin of the core
domain, and the path into the matcher is an ordinary one, which sign-off
times; its worst endpoint is ``u_matcher.request_row[2][0][8]``, 1.143 ns
at ss and 10 ns. The only clear that the camera reset still reaches is the
write side's open flag on ``cam_clkN``, a crossing that the constraints
bound. The figures rest on the flow's extraction.

``make check-reset-paths`` fails where a register that changes at a clock
edge reaches an asynchronous clear or preset of its own clock domain other
than through a reset synchroniser's stages. It reads the netlist and the
Liberty files, fails on any line or cell that it cannot read, and runs in
CI on the synthesized netlist and in ``make signoff`` on both netlists.
``make check-reset-paths-negative`` runs it on a three-register netlist
with release 3.1's structure, which must fail with its one path, and on a
clean case, which must pass and then fail with an unknown cell or an
unread line.

The FIFO reset proof
--------------------

The proof's checker now builds the read side as the RTL does: the core
reset through its synchroniser as the only asynchronous reset, and the
camera reset through ``u_read_reset`` as the clear. One property changed.
The FIFO counts as closed until the read side has opened and the write side
has opened since the read side's last reset or clear; release 3.1's proof
required both open flags at the same edge. The proof's model lets every
synchroniser's first stage take its input one edge late, and the read
side's open flag is now a two-stage delay of the clear, so in the model it
can open one edge later than it does; the write side can then open, take a
word and be closed again by a new camera reset at that edge, and the read
side may read that word, as the interface allows for words in the FIFO at a
camera reset. All four tasks are proved (380 s). Four copies must fail and
do: release 1.0's open flag, the empty compare taken from the second
pointer stage, an empty flag without the clear, and a read pointer that
the clear leaves alone.

Three edits survive the proof: an open flag that does not take the clear is
proved equal, since the empty flag already includes the clear and nothing
is pushed until about three edges after it ends; a third pointer stage that
the clear leaves alone, and a write-side open flag that does not take the
clear, were left undecided after 15 to 30 minutes of the failing-case
engine and are not shown to be needed.

Port traffic
------------

Every run's guide traffic moved, since the guide framer sends each frame's
packets at other cycles. Built step by step at the sign-off seeds, release
3.1's RTL with release 3.1's bench reproduces release 3.0's digest file
exactly, the framer mend alone changes every run's core digest from its
first test on, and the ingest and FIFO mend changes none (run framers-2).
``tests/cases/bench_digests_75mhz.txt`` now holds the digests of release
3.2's bench check (run bench-10), which ``make check-bench-digests``
compares.

Layout
------

Layout-32 is release 3.2's RTL laid out from synthesis with release 3.1's
flow, constraints and settings: 57,344 cells synthesized against 55,809.
With the flow's extraction and the 10 ns period every class of path meets
(timing classes on layout-32): stamp stream 0.638 ns, internal core_clk
0.680 ns, guide stream 0.764 ns, memory read 0.948 ns, hold 0.150 ns at ff.
``flow/release-3.2.sha256`` holds its final DEF and date-free GDS
checksums, and ``make signoff`` checks the build against them. Release 3.1's
layout-31 rebuilt from its release commit a7aab29 with both checksums
equal in 5 minutes 10 seconds (``make check-release-3.1``, run rebuild-5).

Mutants
-------

The sign-off draw on release 3.2's RTL catches 28 of 30 and 18 of 20 (run
bench-10). The draw follows each expression's text, so it moved where the
RTL changed. Survivors 6, 10 and 106 are the mutants that survived release
3.1 under the same numbers, two queue bounds and the co-add write pulse's
reset, whose reasons stand in the specification, section Known weaknesses.
Survivor 102 is new: it takes
the guide framer's word count outside the size loop instead of at its last
step, so the count holds the previous packet's value for the first header
cycle, in which nothing reads it, and is right before header word 1 carries
the packet length. Release 3.1's survivors 17 and 101 are no longer in the
draw.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d173bd8
with an empty HOME rebuilt layout-32 from synthesis, with its final DEF and
date-free GDS equal to ``flow/release-3.2.sha256``, and every own check
that the make ran passed (run own-34). The 75 MHz grade ended SIGNOFF PASS, 29
checks (run signoff-33): setup +0.856 ns and hold +0.144 ns, 108.99 mW, bench
20 of 20, gatesim 24 of 24, 1,000 pixels per 1,000 cycles. The 100 MHz grade
ran beside it as a sign-off run of its own at ``-j 3`` (run signoff-34,
``--out build/signoff/spu100m``) and ended SIGNOFF PASS, 29 checks:
setup +0.672 ns, hold +0.144 ns, 135.99 mW. Both renewed
``runs/signoff.csv``. The first record run (signoff-32, on commit cbe0882)
failed the crossings check alone: the read side's asynchronous reset is now
the core reset, which still closes each write side's open flag at once, and
that crossing was not listed. It is now listed beside the camera reset's
(commit d173bd8). The run with the release bars was made on layout-33
(section Release run).

The make's own 100 MHz run was stopped after 34 minutes, since signoff-34
was running the same configuration beside it, and the make ended there.
The steps after it did not run: the clock report on sign-off's parasitics
and the timing classes at both periods.

After the record
----------------

The clock report on signoff-34's parasitics (``make clock-report-signoff
CLOCK_REPORT_SPEF_DIR=build/signoff/spu100m/parasitics`` in the record's
build, run clocks-2) misses the insertion limit by 34 ps; signoff-33's
parasitics give the same figures. Excerpt of
``build/flow/clock_report_signoff_func.rst``::

    core_clk  ss_100C_1v60  10450      3.185    3.534         over       0.353    met
    core_clk  ff_n40C_1v95  10450      1.247    1.373         met        0.168    met
    * core_clk insertion at ss_100C_1v60: 3.534 over 3.500

and of ``clock_report_signoff_shift.rst``::

    test_clk  ss_100C_1v60  13585      3.155    3.534         over       0.457    met
    * test_clk insertion at ss_100C_1v60: 3.534 over 3.500

With the flow's extraction the same tree reads 3.393 ns (own-34). The
latest sinks are window-slot registers of camera 0's matcher behind the
gate copy ``u_matcher.g_camera[0].g_set[1].g_slot[4].u_gate.u_cell_copy2``,
nine cells from the port and 1,352 to 1,674 um from the root, as on
release 2.1's layout (specification, section Known weaknesses). Every
group stays within 115 ps of its offset, and skew outside the groups is at
most 0.353 ns for ``core_clk`` and 0.457 ns for ``test_clk``. ``make
signoff`` therefore fails on layout-32; the layout is not changed here.

The floorplan check on the record's placed layout (``make
check-floorplan``, run floorplan-1) reports the starting utilisation as
47.1% of the core, 57,344 synthesized cells and memories in 2,857,948 um2,
against 45% (listed as floorplan-start), and the placed utilisation as
49.96%, within 43 to 50%; every other item passed. ``doc/layout_routed.png``
is drawn from the record's final layout by ``make doc/layout_routed.png``.

The landing of commit 87610c7 ran ``.ci/run`` on a clean checkout with an
empty HOME: it passed in 1,139 s (run ci-9). Its step times were not kept.

The insertion trim
------------------

Layout-32's latest sinks hang below gate copies that the tree builder put
on high leaf nets by its own estimate of the gate's delay: nine gates with
a ``clkbuf_16`` under them sat on leaves arriving at about 2.6 ns and
reached 3.30 to 3.39 ns with the flow's extraction, and 66 more gates
reached 3.28 to 3.32 ns. A gate's registers arrive about 0.45 ns after its
clock pin where it drives them itself and about 0.75 ns where a buffer
stands under it, so the branches differ mainly in where the builder hung
the gate (run gates-1).

Taking the buffer out at the tree stage, so that the nine gates drove
their registers themselves as ``sdlclkp_4`` (run cts-25), gained 24 ps:
the cluster spreads over 300 um, and the gate alone reached 0.51 ns of
slew there, as runs/cts-2.rst found on release 2.0's layout. Making every
gate ``sdlclkp_4`` on layout-32, timed without rerouting, gained 17 ps
(run gates-1).

The ECO stage now moves each late branch after routing, on extracted
wires (specification, section Clock tree and skew schedule). Two first
forms failed: one that let any net of the core tree take a branch moved
gates onto upper nets and made 30 other branches late (run trim-1), and
one that let any leaf take a branch slowed the latest branch itself from
3.390 to 3.435 ns, by hanging another gate on its leaf (run trim-2). The
kept form lets a net take a branch only if every sink below it stays under
the target once the new wire (0.2 ps per um) has slowed it. From layout-32's
route it made 21 moves of 17 gates in three rounds (run layout-33), and the
core tree came to 3.330 ns at ss with the flow's extraction (run clocks-3).
A reach of 300 um in place of 200 gave 3.329 ns (run layout-34). On the
parasitics of ``signoff run --only parasitics`` (run parasitics-1) the
clock report gives 3.465 ns for the core and test trees at ss (run
clocks-4), where the accumulator's result group is now the latest::

    core_clk  ss_100C_1v60  10450      3.187    3.465         met        0.290    met
    core_clk  ff_n40C_1v95  10450      1.247    1.373         met        0.180    met
    accumulator_result   0          -68 to 113               113          met        -15 to 60
    test_clk  ss_100C_1v60  13585      3.156    3.465         met        0.389    met

Clock uncertainty at the memories
---------------------------------

Both modes' constraints gave the sixteen memory clock pins a hold
uncertainty alone, to carry the scaled negative hold time of the macros
(specification, section Memories). An uncertainty set on a pin replaces
the clock's there for setup as well, so every setup check at those pins
was timed with none, 0.4 ns easier than the specification asks. Sign-off's
constraint check passed it. The pins now carry the clocks' 0.4 ns setup
uncertainty beside their hold uncertainty (commit c368f64).

The layout built from an empty build folder with the new constraints is
layout-33 again, equal to its checksums (run rebuild-6). Timed by class on
sign-off's parasitics (run parasitics-2), the worst setup into a memory
pin, the accumulator's write-back into min/max bank 0, falls by exactly
0.4 ns and no other class moves (runs classes-14 and classes-15)::

    class                    10 ns before  after   13.333 ns before  after
    memory address and data  5.431         5.031   8.764             8.364
    accumulator write-back   5.431         5.031   8.764             8.364

``make check-uncertainty`` (commit 9cc1396) stands in for sign-off's
constraint check at these pins: it passes 32 of 32 checks in each mode,
fails at the 16 setup checks (0.000 ns) with release 3.2's first
functional constraints, and its failing case fails at 16 setup checks and
no hold check in both modes (run uncertainty-1)::

    ok   func: u_coadd_bank0.u_macro/csb0 setup against u_coadd_bank0.u_macro/clk0: uncertainty 0.400 ns, least 0.400 ns
    ok   func: u_coadd_bank0.u_macro/csb0 hold against u_coadd_bank0.u_macro/clk0: uncertainty 0.078 ns, least 0.050 ns
    FAIL func: u_coadd_bank0.u_macro/csb0 setup against u_coadd_bank0.u_macro/clk0: uncertainty 0.000 ns, least 0.400 ns

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 9cc1396
with an empty HOME took 142 minutes. It rebuilt layout-33 equal to
``flow/release-3.2.sha256`` and ended SIGNOFF PASS at both grades with the
release bars, every recorded figure as in ``runs/signoff.csv`` (runs
signoff-39 and signoff-40), and every own check passed (run own-36)::

    SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spu100: 30 passed; not applicable: frozen, rebuilt, levels, faults

    grade    setup func ss / tt / ff     hold func ss / tt / ff     power
    75 MHz   +0.858 / +1.815 / +2.201    +0.550 / +0.273 / +0.144   109.06 mW
    100 MHz  +0.670 / +1.827 / +2.281    +0.550 / +0.273 / +0.144   136.08 mW

Shift: setup +5.334 / +6.446 / +6.876 ns and hold +0.571 / +0.273 /
+0.144 ns at both grades. The clock report on sign-off's parasitics (run
clocks-6) meets the insertion limit that layout-32 missed by 34 ps::

    domain    corner        registers  mean_ns  insertion_ns  limit 3.5  skew_ns  limit 0.6
    core_clk  ss_100C_1v60  10450      3.187    3.465         met        0.290    met
    core_clk  ff_n40C_1v95  10450      1.247    1.373         met        0.180    met
    test_clk  ss_100C_1v60  13585      3.156    3.465         met        0.389    met
    test_clk  ff_n40C_1v95  13585      1.229    1.389         met        0.217    met

The README's picture of release 3.2 was drawn in the same build with
``make doc/layout_routed.png`` (run picture-1), and the README's Targets
table, the integration notes' clock table and the specification's class
table at both grades give this run's figures: signoff-39 and signoff-40,
own-36, clocks-6 on signoff-40's parasitics, and classes-16 and classes-17.
