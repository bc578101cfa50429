Release 2.1
===========

Release 2.1 makes every block-end walk of a layout of stamps that the
interface allows end before the walked camera's FIFO overflows, so that no
such layout cuts a frame. Stamp entries of height or width 0 or of more
than 1,024 words never start, an entry is armed only by the write to its
word 1, a stopped camera is not held behind its walk, and the camera FIFOs
hold 32 words. This record gives the runs that decided it. The
specification's sections Starting and stopping, Cosmic-ray stage, Budgets,
Size and Release 2.1 hold the design, and the design review's section
Release 2.1 its findings.

Change and review
-----------------

The change was written into both specifications first (commit 88e7dc2) and
reviewed before any RTL by a reviewer who had only the requirements, the two
specifications and the change. Three of the twelve findings were serious: a
stopped camera held behind its own walk saw its frame end late, and the
first frame after a re-enable was cut (R1); an entry armed by its word 0
alone could start with one new and one old word between the host's two
writes (R2); and a table write cut by a core reset, made again at table
address 0, could arm entry 0 (R3). The fixes (commit f6a8dab) are a hold of
processing cameras only, and an armed flag for each entry that the write to
word 0 clears and the write to word 1 sets from both words. The budgets were
counted again from the block end (R5) with a legal worst layout (R6): 1,625
cycles against 1,700.

Tests on both RTLs
------------------

The model and the testbench were changed from the documents by someone
other than the RTL's author. Hand builds of the bench (Verilator at -O0,
the sign-off seeds) on release 2.0's RTL (commit 04d7251) and on release
2.1's gave:

============================================  ==========================================  ============
run                                           release 2.0                                 release 2.1
============================================  ==========================================  ============
``test=workload``                             pass                                        pass
``test=throughput,registers,stream_walk``     pass                                        pass
``test=accumulate``                           pass                                        pass
``test=loader,cut_table_write``               fails (35 faults): entry 0 starts with the  pass
                                              cut write's data and is sent
``test=markers,worst_walks``                  pass                                        pass
``test=resets``                               pass                                        pass
``test=block_ends,disable_at_cadence_end``    pass                                        pass
``test=entries,walks``                        pass                                        pass
``test=reset_transfer``                       pass                                        pass
``test=reset_handshake,empty_entries``        fails: every empty and over-long stamp      pass
                                              starts and is sent, then the accumulator's
                                              assertion stops the run
``test=reset_length``                         pass                                        pass
``test=guide_lost,overrun``                   pass                                        pass
============================================  ==========================================  ============

The two tests of what release 2.1 changes at the ports fail on release 2.0,
as they must. The worst walk layouts pass on both. In a copy of the RTL
that prints each walk's length, the layout of one camera walking while
three stream (``stream_walk``, with the host reading the table at its
fastest rate) walked for 1,573 cycles, against 1,625 in Budgets, and held
camera 0 about 34 cycles, six words, past its blanking. The four-camera
layout (``worst_walks``) walked for 1,370 cycles, inside the blanking. A
16-word FIFO holds both, so no run shows that 32 words are needed: the
deeper FIFO covers the host's writes to word 1 at their fastest rate
through that walk, whose check reads no run makes (specification, Known
weaknesses). ``entries,walks`` on release 2.1 first stopped at the
matcher's assertion that no camera is picked while its walk waits, for the
stopped camera that release 2.1 no longer holds; the assertion now names
processing cameras only (commit f4c74bc).

The sign-off command's bench check then ran the same bench on release 2.0's
RTL (run bench-on-20: commit f4c74bc's bench with ``rtl/`` of 04d7251, at
the sign-off build). The same two runs fail and the other ten pass::

  FAIL  bench        18 of 20 items passed, 2455 s
        fail run/test=loader,cut_table_write: BENCH FAIL 35 mismatches, after: BENCH MISMATCH at 1619.582 us: unexpected stamp packet: camera 0 entry 0, 645 words
        fail run/test=reset_handshake,empty_entries: %Error: accumulator.sv:328: Assertion failed in spu_tb.dut.u_accumulator: 'assert' failed.

On release 2.1's RTL all twelve pass in the record run (below).

Run nohold-1 took the matcher's hold of a walked camera out of a copy of
release 2.1's RTL and ran the twelve runs with assertions left out.
``test=throughput,registers,stream_walk`` fails with 12 faults, the four
entries walked last taking the next frame's first pixels before their
walk::

  BENCH MISMATCH at 1467.681 us: stamp packet of camera 0 entry 249 (6 words) word 1: design 0011f940, model 0011f900 (mask ffffffff)
  BENCH MISMATCH at 1467.681 us: stamp packet of camera 0 entry 249 (6 words) word 4: design 00000000, model 0002b834 (mask ffffffff)

``test=reset_handshake,empty_entries`` failed too, with an earlier version
of its test and for a reason that is not the hold. The other ten runs pass.

Surviving mutants of release 2.0
--------------------------------

Mutant 26 of release 2.0's draw inverts the kind test in the pending flags
of one entry, 254. ``test=entries`` now has a stamp at entry 254 whose
pending flag a refused write tests; with the mutation applied to a copy of
the RTL the run fails with two faults (the write is taken, and the packet is
missing). Mutant 10 (the co-add write pulse without its reset) cannot be
told apart at the ports: its input and every flip-flop that reads it are
held in reset for two clock edges after the core reset's release, so it is
0 before any reader leaves reset. A run with a core reset inside the co-add
writes of a walk while every camera is armed passes with and without it.

Synthesis and layout
--------------------

The first synthesis of release 2.1 gave 54,520 cells against 50,083 for
release 2.0 (run synth-21), 1,710 more flip-flops and 64 more clock gates.
Layout-23, release 2.1's RTL with release 2.0's flow, reached 3.280 ns of
core insertion at ss. The clock tree stage was then changed at the cause
found on layout-22 (runs/cts-2.rst): the builder's levels under wide gate
copies were the latest branches after routing, and each core gate was made
to drive its registers itself. Layout-24 has that stage:

=============================  ==========  ==========
figure                         layout-23   layout-24
=============================  ==========  ==========
core insertion, ss             3.280 ns    3.195 ns
core insertion, ff             1.255 ns    1.240 ns
core skew, ss                  0.414 ns    0.336 ns
test_clk skew, ss              0.414 ns    0.337 ns
worst group from offset, ss    115 ps      105 ps
setup WNS, ss (router)         +0.849 ns   +0.874 ns
hold WNS, ff (router)          +0.146 ns   +0.144 ns
hold-buffer share              0.47 %      0.48 %
=============================  ==========  ==========

The sign-off command without mutants, coverage and gate-level runs passed
25 checks on layout-23 (run trial-21). On layout-24 the record run
signoff-20 failed the clock slew limit at tt_025C_1v80 (52 pins at up to
250 ps against 150 ps), so layout-24's tree stage was taken out again and
layout-23 is release 2.1's layout (runs/cts-2.rst).

Sign-off
--------

Run signoff-20, ``make signoff SIGNOFF_ARGS=--record`` in the working build
on layout-24 (commit 5d341f8), ended SIGNOFF FAIL on the clock slew limit
alone, with every other check passed::

  FAIL  clocks       23 of 25 items passed, 5215 s
        fail slew/func/tt_025C_1v80: 250.09 ps (at most 150), u_matcher.g_camera[2].g_set[1].g_slot[1].slot_register[18]$_DFF_P_/CLK; 52 of 13805 pins over
  PASS  gatesim      24 of 24 items passed, 5489 s
  PASS  mutants      2 of 2 items passed, 5944 s
  SIGNOFF FAIL spu (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_pixels_per_kcycle=1000 synth_cells=54512 cell_area_um2=8.9777e+05
    wire_length_um=5.3139e+06 power_mw=107.85 setup_slack_ns=0.78392 hold_slack_ns=0.14572

The twelve bench runs passed (76 s together, over the 40 s aim), the 24
gate-level runs, coverage (99.514 % of lines, 98.344 % of branches) and the
mutants of a new draw over release 2.1's RTL: 27 of 30 (90 %, bar 85 %) and
17 of 20 in control logic (85 %, bar 70 %). Mutant 26 of release 2.0's
draw, now drawn again, is caught. The survivors are 6, 10, 17, 101, 106 and
108; 108 is new (the round robin's first-hit test stuck, so that the last
eligible camera is granted), and the others are release 2.0's, 101 being
its 102 redrawn. Power was 107.8 mW, IR drop 0.036 % (0.644 mV), DRC 0 and
LVS clean, setup +0.784 ns at ss and hold +0.146 ns at ff. The figures
that it wrote into runs/signoff.csv are those of layout-24 and were not
kept, since layout-24 is not the release's layout.

Run trial-22 rebuilt layout-23 from the same commit with release 2.0's tree
stage; its router's figures equal layout-23's (setup +0.849 ns, hold +0.146
ns). Run own-22 ran the project's own checks on it: the pins against the
table, the clock report, the hold-buffer share (0.47 %), the four-state
reset check, the memory pins (454 on 8 macros), the scan shift (8 chains of
1,720 to 1,725 flip-flops, 3,514 cycles, 0 wrong), the clock gates (13,821
register clock pins, 5,571 gated, none missing or changed) and the views,
all passed but the views' read-back, which failed one arc at ss and tt, as
it did on layout-24 in signoff-20 (up to 54.5 ps there)::

  FAIL ss_100C_1v60 slew 0 ns setup stamp_ready core_clk rising: Liberty 0.0593 ns, flat -0.0091 ns at u_stamp_framer.u_output.out_data[16]$_DFFE_PP0P_/D, difference +68.3 ps over 20 ps
  FAIL tt_025C_1v80 slew 0.07937 ns setup stamp_ready core_clk rising: Liberty -0.1026 ns, flat -0.1761 ns at u_stamp_framer.u_output.out_data[16]$_DFFE_PP0P_/D, difference +73.5 ps over 20 ps

The other 256 pins and every other arc agree within 5.3 ps. The cause was
not analysed; the miss stands in signoff/pending. The sign-off command's
run on the same layout (trial-22, with the bench and gate-level runs) had
passed 16 checks when this record was written, the clock slew among them
(clocks 25 of 25, slack 42 of 42, corners, electrical, parasitics, sdc,
constrained, exceptions, equivalence, placement, grid and LVS); the bench,
gate-level runs, power, IR drop and DRC were still running. Run classes-5 gives the worst
paths by class on layout-23 with the flow's extraction (specification,
section Schedule).

Record run
----------

Run signoff-21, ``make signoff SIGNOFF_ARGS=--record`` in the working
build at commit 2bfd9c6, rebuilt layout-23 from synthesis and ended SIGNOFF
PASS with 29 checks passed. Its figures are in runs/signoff.csv (commit
20cb86e)::

  PASS  bench        20 of 20 items passed, 5377 s
        note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow
  PASS  clocks       25 of 25 items passed, 5530 s
  PASS  gatesim      24 of 24 items passed, 6355 s
  PASS  mutants      2 of 2 items passed, 6542 s
  SIGNOFF PASS spu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.798, +1.730 and +2.126 ns at ss, tt and ff in the functional
mode and hold +0.551, +0.269 and +0.146 ns; in shift mode setup +5.060,
+6.306 and +6.754 ns and hold +0.570, +0.265 and +0.139 ns. Power was
107.8 mW, IR drop 0.036 % (0.644 mV), DRC 0 and LVS clean, with 54,512
cells synthesized and a clock slew of 129 ps at worst. Coverage was 99.514
% of lines and 98.344 % of branches, and the mutants of the new draw 27 of
30 and 17 of 20 in control logic; the survivors were 6, 10, 17, 101, 106
and 108, as in signoff-20. The project's own checks then passed but the
views' read-back, which failed on the setup of ``stamp_ready`` at every
corner (up to 73.6 ps against 20 ps). The clock report gave core_clk 3.280
ns of insertion at ss and 1.255 ns at ff, the hold buffers 0.47 % of the
cell area, the four-state reset check no unknown output, the memory pins
454 of 454 and the scan shift 8 chains of 1,720 to 1,725 flip-flops in
3,514 cycles with 0 wrong.

Two changes followed, neither of which moves a sign-off figure by more
than the record's tolerance. The bench gained ``test=cadence_order``
(commit 743c3c2), which fails on survivor 108 (tb/README.rst). The views'
miss was traced to the output ``stamp_valid``, whose net also feeds the
skid buffer's logic: the model writer's own load on it reached the setup of
``stamp_ready`` (runs/views.rst, run arc-1). The ECO stage now puts a
buffer between such outputs and their logic (commit 70cd9b4), which adds
two buffers, at ``stamp_valid`` and ``scan_out[0]``, and makes layout-25.
On layout-25 the router's figures equal layout-23's (setup +0.849 ns at
ss, hold +0.146 ns at ff, core_clk 3.280 ns, hold buffers 0.47 %), and
``make check-views`` passed with every arc within 5.9 ps of flat timing
(run views-9).


Release run
-----------

Run signoff-22 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of commit 70cd9b4 with an empty HOME and an empty build folder (``THREADS``
4). It laid out layout-25 from synthesis and ended SIGNOFF PASS with the
release bars, the record check comparing its figures with those of
signoff-21 within tolerance::

  PASS  bench        20 of 20 items passed, 6200 s
        note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 7187 s
  PASS  gatesim      24 of 24 items passed, 7265 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================  ==============================================
figure                      signoff-22
==========================  ==============================================
setup, func, ss / tt / ff   +0.798 / +1.730 / +2.126 ns
hold, func, ss / tt / ff    +0.551 / +0.269 / +0.146 ns
setup, shift, ss / tt / ff  +5.060 / +6.306 / +6.754 ns
hold, shift, ss / tt / ff   +0.570 / +0.265 / +0.139 ns
cells                       54,512 synthesized, 53,597 logic cells
power, IR drop              107.9 mW, 0.036 % (0.644 mV)
DRC, LVS                    0 violations, clean
clock slew                  129 ps at worst
coverage                    99.514 % of lines, 98.344 % of branches
mutants                     27 of 30, 16 of 20 in control logic
==========================  ==============================================

The survivors are 6, 10, 17, 101, 106, 108 and 109. Mutant 109 (the stamp
table's read-valid flag without its reset) was set aside by the sign-off
command's rule for memory pins in signoff-21 and survives here on the same
RTL. Mutant 108 survives ``test=cadence_order``: its build, run with
``+verbose``, sends the four cameras' packets in the order 3 0 1 2 against
1 2 3 0 on the RTL, another rotation, which the test accepts. The test
catches a round robin that takes the last eligible camera at every step,
but not this mutant (specification, section Known weaknesses).

Every project check of the run then passed, and ``make signoff`` ended
without error: the pins against the table, the clock report (core_clk
3.280 ns of insertion at ss and 1.255 ns at ff, skew 0.414 and 0.131 ns,
every group within 115 ps of its offset), the hold-buffer share (0.47 %),
the four-state reset check, the memory pins (454 on 8 macros), the scan
shift (8 chains of 1,720 to 1,725 flip-flops, 3,514 cycles, 0 wrong), the
clock gates (13,821 register clock pins, 5,571 gated, none missing or
changed), the views and their read-back (every arc within 5.9 ps of flat
timing, all 257 pins), the worst paths by class (accumulator loop 4.156
ns, result 2.165 ns, memory reads 2.019 ns at worst) and the camera FIFO's
reset proof at depth 32 (its four proof tasks, the last by k-induction in
about six minutes). This record was written after all of them had ended.

CI ran on a clean clone of the same commit with an empty HOME beside the
release run (run ci-3) and passed its 17 steps in 66 minutes, of which the
sources' checks took 62, over the 20 minutes that CI aims at.
