Routing and finishing
=====================

The layout is routed on met1 to met4 after the clock tree (``make route``),
trimmed and repaired on its extracted wires (``make eco``), filled, and
written as ``build/flow/6_final.def``, ``6_final.v`` and ``6_final.gds``
(``make finish``). ``make clock-report`` then measures the trees of the final
DEF in the functional and shift modes, and ``make hold-share`` the hold
buffers. Timing below uses the functional constraints with parasitics
extracted by the router's own rules, not sign-off's. Every path through a
memory rests on its typical view, so these slacks are estimates.

Runs
----

=========  =======  ==========================================================
Run        Commit   What changed
=========  =======  ==========================================================
layout-1   0d25133  first route, from cts-4 (forced trunk)
layout-2   f599798  new constraints; forced trunk; trim by moving group pins
                    to nearby leaf nets
layout-3   f599798  tree builder's own root (cts-5); trim steps a leaf net once
layout-4   f599798  trim may step a leaf net again, in the same direction
layout-5   f599798  kit's extraction rules in the ECO; slew repair with the scan
                    enable free; a shift-mode hold session
layout-6   f599798  scan mode freed too; hold repaired to a 0.1 ns margin
layout-7   f599798  trim resizes its own delay buffers along a list of cells
=========  =======  ==========================================================

=========================  =========  =========  =========  =========  =========  =========  =========
Figure                     layout-1   layout-2   layout-3   layout-4   layout-5   layout-6   layout-7
=========================  =========  =========  =========  =========  =========  =========  =========
Setup WNS, ss_100C_1v60    -0.914 ns  +0.972 ns  +0.875 ns  +0.875 ns  +0.818 ns  +0.816 ns  +0.816 ns
Hold WNS, ff_n40C_1v95     +0.059 ns  +0.077 ns  +0.074 ns  +0.074 ns  +0.057 ns  +0.145 ns  +0.145 ns
Router violations          0          0          0          0          0          0          0
Antenna violations         0          0          0          0          0          0          0
Core insertion, ss         3.087 ns   3.513 ns   3.173 ns   3.173 ns   3.355 ns   3.357 ns   3.358 ns
Core skew, ss              0.383 ns   0.408 ns   0.547 ns   0.547 ns   0.542 ns   0.543 ns   0.543 ns
test_clk skew, ss (shift)  0.498 ns   0.797 ns   0.547 ns   0.547 ns   0.542 ns   0.543 ns   0.543 ns
Worst group from offset    251 ps     245 ps     192 ps     89 ps      94 ps      94 ps      94 ps
Hold share                 0.20 %     not run    not run    0.43 %     0.48 %     1.44 %     1.44 %
Clock report               fails      fails      fails      passes     passes     passes     passes
Sign-off slack             not run    not run    not run    fails      fails      passes     passes
Sign-off electrical        not run    not run    not run    fails      fails      passes     passes
=========================  =========  =========  =========  =========  =========  =========  =========

Layout-1 to layout-4 time their wires with the router's own extraction
rules, and layout-5 to layout-7 with the kit's (the largest at ss, the
smallest at ff), which sign-off also uses. The figures of the two sets are
therefore not directly comparable.

Layout-7 has 69,312 standard cells (no fill or taps) in 732,591 um2, with
2,580 hold buffers in 10,539 um2. Global routing ended without overflow.
Against the reduced capacities of the layer adjustments (met1 0.45, met2
0.35, met3 and met4 0.1), 1,509 gcell edges were short by 1,669 tracks, all
of which had free tracks left. Detailed routing reached 0 violations in its
ninth pass, and again after each ECO round. Sign-off (``signoff run
signoff/spu.toml --only slack,electrical``) on its final DEF gave::

  PASS  electrical   19 of 19 items passed, 230 s
  PASS  slack        42 of 42 items passed, 231 s
  figures: period_ns=13.333 setup_slack_ns=0.74105 hold_slack_ns=0.13758

Layout-1
--------

The 41 misses were the register-port inputs of cts-4, which commit f599798
then bounded by two core periods. The clock report failed on five groups::

  * u_minmax_bank0 offset at ss_100C_1v60: 0.251 over 0.150
  * u_coadd_bank0 offset at ss_100C_1v60: 0.241 over 0.150
  * accumulator_capture offset at ss_100C_1v60: 0.229 over 0.150

At the tree stage every group had lain within 60 ps of its offset. With
routed and extracted wires, the memories' leaf nets came out up to 250 ps
faster than the estimate, while the mean of the ordinary registers rose by
60 ps. The placement estimate cannot be trusted to 150 ps for these nets, so
the ECO stage now trims the groups again on extracted wires, before any
timing repair.

Layout-2
--------

The first trim moved each off-target leaf net of a group onto the nearby
leaf net of ordinary registers whose arrival fitted best. It moved up to
five group nets onto one leaf, whose driver then slowed by 0.5 ns, so the
group swung back and forth between rounds, and the moved loads lifted the
core insertion to 3.513 ns and the shift-mode skew to 0.797 ns. The same
layout had also come 0.3 ns later from the forced trunk (cts-5). The trunk
was dropped, and the trim now steps a leaf net with a buffer or one level up
the tree, and moves a leaf onto another only where that one is close to the
target.

Layout-3 and layout-4
---------------------

In layout-3 seven memory leaf nets were 105 to 386 ps early after routing,
and each got one buffer. The clock pin ``clk1`` of co-add bank 0 was still
192 ps early, because a buffer of the step size (clkbuf 2) gave 0.19 ns where
0.39 ns was needed, and a second step was not allowed. Layout-4 lets a leaf
net take further steps in the direction of its first one (never back), and
the second buffer brought it to 39 ps early::

  eco: round 2, u_coadd_bank0 on u_coadd_bank0_trim2433 (-0.192 to -0.192 ns) delayed
  eco: round 3, 0 leaf nets changed

Every figure of the clock report is within its limit in layout-4, in both
modes and at both corners.

Layout-4 to layout-6
--------------------

Sign-off's slack and electrical checks on layout-4 failed::

  fail slew/func/ss_100C_1v60: 1498 pins over; worst rebuffer12/A 1.232 ns (at most 0.5)
  fail hold/shift/ff_n40C_1v95: -0.10456 ns (at least 0), g_camera[3].u_fifo.write_gray[0]$_DFFE_PP0P_/Q
    to g_camera[3].u_fifo.u_write_pointer_sync.meta[0]$_DFF_PP0_/D; 16 of 23735 endpoints miss

Most slew misses (1,231 of them at SCE pins) lay on the scan enable tree,
which each mode holds constant, so that no repair of the flow saw it. The
rest came from sign-off's extraction, which reads more capacitance than the
router's rules, and from the first balancing buffer of the camera trees, a
delay cell that drove the wire to the tree root with 1.1 ns of slew. The
hold misses are paths from the camera FIFOs' Gray pointers into their
synchronisers, which in shift mode start and end on the one test clock,
while the functional constraints make them a crossing without a hold check.

Layout-5 took the kit's extraction rules into the ECO, freed the scan enable
for a slew and load repair there, and added an ECO session with the shift
constraints that repairs hold. The first balancing buffer of each small tree
is now a strong clock buffer. Sign-off still found 9 slew misses at mux
selects of the reset bypass, which scan mode holds constant, and shift-mode
hold 0.078 ns short at ff, where the flow had read +0.003 ns. Layout-6 frees
scan mode as well and repairs hold to a margin of 0.1 ns, which added 1,786
hold buffers and brought both checks to pass. Layout-7 changes only the trim
and gives the same figures.

Scheduled offsets
-----------------

All offsets of the specification are 0. To show that the flow builds others,
runs offset-1 and offset-2 used the placement of layout-5 with a schedule of
-400 ps for sum bank 0, +200 ps for co-add bank 1 and +300 ps for the capture
group, the others 0 (``build/flow/offset_test``).

===================  =========  ================  ================
Group                Offset     offset-1          offset-2
===================  =========  ================  ================
u_sum_bank0          -400 ps    94 ps off         94 ps off
u_coadd_bank1        +200 ps    70 ps off         75 ps off
accumulator_capture  +300 ps    398 ps off        102 ps off
accumulator_result   0 ps       96 ps off         96 ps off
===================  =========  ================  ================

In offset-1 the ECO moved two capture leaves up the tree, which removed
their 0.5 ns delay cells, and a leaf net could not then move back. Offset-2
(the trim of layout-7) resizes the schedule's own delay buffers one cell at a
time instead, and every group came within 102 ps of its offset. The core
insertion of offset-2 was 3.601 ns, over the 3.5 ns limit, because the
latest capture pins arrive 0.4 ns after the mean of 3.03 ns. On this tree a
group can therefore be scheduled only about 0.3 ns late before the insertion
limit binds.

Checks of the measurement scripts
---------------------------------

Each script was seen to fail on a bad input:

* The clock report failed on layout-1 itself (above), and ``make
  clock-report-negative`` runs it with ``tests/cases/clock_offset_missed.txt``,
  a schedule that sets sum bank 0 to -500 ps. It fails with
  ``u_sum_bank0 offset at ss_100C_1v60: 0.496 over 0.150``.
* ``make hold-share-negative`` runs the hold share on
  ``tests/cases/hold_share_over.def``, two delay gates among six logic cells
  (26.2 %), which fails. On layout-4 with a limit of 0.4 % it failed with a
  share of 0.43 %.
* Before any case file existed, ``make hold-share-negative`` failed on the
  missing input rather than passing.

Not checked
-----------

* The GDS was streamed (577 cells, 407 pin shapes copied to datatype 20),
  but DRC and LVS were not run on it here.
* The flow extracts with the kit's rules but with its own extraction, so its
  hold slack differed from sign-off's by up to 0.08 ns, which the hold
  margin covers.
* Sign-off's other checks (placement, routing, antennas, power grid, IR
  drop, DRC, LVS, clocks and the rest) were not run on these layouts. The
  slack and electrical checks were run on layout-4 to layout-7 only.
* The layouts were built from the netlist of commit f599798. Commit b8b541e
  changed only concurrent assertions of the RTL, which synthesis does not
  map, and the layout was not rebuilt for it.

Run layout-8
------------

Run layout-8 (commit 5113610) rebuilds the layout after the first full sign-off
run (signoff-1): the scan-enable buffers and lockup latches are named apart
from their nets, and2_0 keeps a free site on its left as conb_1 does, and the
core clock root, which the tree builder this time put 72 um east of the
channel under the min/max memory, is moved back to the middle of the channel.
The whole layout, from synthesis to the final DEF, took about 3 minutes.

===========================  =========  =========
Figure                       layout-7   layout-8
===========================  =========  =========
Setup WNS, ss_100C_1v60      +0.816 ns  +0.775 ns
Hold WNS, ff_n40C_1v95       +0.145 ns  +0.147 ns
Core insertion, ss           3.358 ns   3.300 ns
Core skew, ss                0.543 ns   0.306 ns
Worst group from offset      94 ps      100 ps
Hold buffers                 1.44 %     1.08 %
Router violations            0          0
===========================  =========  =========

An incremental ``make layout`` left the GDS of layout-7 in place although the
DEF had changed, because make had judged the GDS before the DEF's stage ran;
``make finish`` then streamed it. A build from a clean folder is not affected.

Runs layout-10 to layout-12
---------------------------

Layout-10 (commit 77ba91f) keeps the accumulator's register groups together
in the scan order. The placement moved, and the clock report failed with the
core insertion at 3.839 ns at ss; runs cts-6 to cts-12 (runs/cts.rst) trace
it to the gated branches and lead to strong clock gates that the builder may
copy. Layout-11 (commit 048a3e2) met the clock limits, but the full sign-off
run on it (signoff-3) found five registers moved below a clock gate by the
ECO's trim and 0.65 ns of slew on the wire from the clock pin to a root in
the band. Layout-12 (commit 281467b) mends both.

=============================  ==========  ==========  ==========
Figure                         layout-10   layout-11   layout-12
=============================  ==========  ==========  ==========
Setup WNS, ss_100C_1v60        --          +0.815 ns   +0.826 ns
Hold WNS, ff_n40C_1v95         --          +0.147 ns   +0.152 ns
Core insertion, ss             3.839 ns    3.350 ns    3.121 ns
Core insertion, ff             1.450 ns    1.252 ns    1.184 ns
Core skew, ss                  0.320 ns    0.467 ns    0.478 ns
Worst group from offset, ss    98 ps       98 ps       95 ps
Hold buffers                   --          1.24 %      1.39 %
Router violations              --          0           0
Clock gates and their copies   128         401         401
=============================  ==========  ==========  ==========

Slacks are the router's estimate on the kit's extraction rules; "--" marks a
figure whose report was overwritten before it was recorded. Global routing
again ended with every gcell edge over its reduced capacity still holding
free tracks (GRT-9010: 2,146 edges over by 2,767 tracks on layout-11, 2,208 by
2,687 on layout-12).

On layout-12 the ECO's trim moved group pins only onto ungated leaf nets::

  eco: round 1, accumulator_capture from clknet_leaf_198_core_clk (-0.270 to -0.269 ns) to clknet_leaf_555_core_clk (-0.012 ns)
  eco: round 3, 0 leaf nets changed
  eco: 11625 register clock pins keep their clock gates

and ``make check-clock-gates`` passes against the placed layout::

  11625 register clock pins, 4291 gated: 0 missing, 0 changed
  PASS clock gates

Its failing case moves ``u_accumulator.previous_valid`` below a gate::

  gained a clock gate: u_accumulator.previous_valid$_DFF_PP0_/CLK
  11625 register clock pins, 4291 gated: 0 missing, 1 changed
  FAIL clock gates
