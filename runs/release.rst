Release 2.0
===========

Run signoff-19 is the release run of release 2.0:
``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 04d7251
with an empty HOME and an empty build folder. It synthesized the RTL and
laid the block out from the floorplan to GDS, and its final DEF is
byte-identical to that of the record run signoff-18 (layout-22). The
sign-off command, with the release bars, ended::

  PASS  mutants      2 of 2 items passed, 2879 s
  PASS  power        8 of 8 items passed, 3415 s
  PASS  ir           2 of 2 items passed, 3520 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within its tolerance of those that
signoff-18 wrote. Nothing stands in ``signoff/pending`` or ``tb/pending``.
Of the own checks that follow in the same run, the pins, clock report,
hold-buffer share, four-state reset check, memory pins, scan shift, clock
gates, views and their read-back had passed when this record was written;
the timing classes and the FIFO proof were still running then. They ended
afterwards in the same run: the timing classes wrote their summary, and all
four tasks of the FIFO proof passed (closed_and_timing, reach, count_lemma
and count, the last by k-induction). ``make signoff`` ended with exit status
0 after 77 minutes, so every own check of the release run passed.

Release 1.1
===========

Run signoff-16 is the release run of release 1.1.
``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
d4f06f0 with an empty HOME and an empty build folder, in 44 minutes. It
synthesized the released RTL, rebuilt layout-16 and checked it against
release 1.0's checksums, applied the patch to a copy of the sources, ran the
ECO stages, the sign-off command with ``signoff/spu_eco.toml`` and the
release bars, and then every own check on the ECO's layout. The ECO's final
DEF is byte-identical to the one of the working build (runs eco-7 and
signoff-15).

::

  PASS def: b01b92b3de0bce0927373024b45b4a666593dc2512f2f4170e068d9350ce43e5
  PASS gds: a2626d82d63557d3e9bc481b2167110b396977a6e1edae5b0bfd7b60f4d9ef1e
  PASS  frozen       7 of 7 items passed, 337 s
  PASS  equiv        6 of 6 items passed, 594 s
  PASS  slack        42 of 42 items passed, 724 s
  PASS  gatesim      24 of 24 items passed, 948 s
  PASS  drc          3 of 3 items passed, 1816 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS spu-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check found every main figure within its tolerance of those
that signoff-15 wrote. Nothing stands in
``signoff/pending`` or ``tb/pending``. The figures against release 1.0 are
in the run record Release 1.1 ECO.

========================  ==========================================================
own check                 result
========================  ==========================================================
release 1.0 layout        DEF and date-free GDS of layout-16 equal to the checksums
clock report              core_clk insertion 3.398 ns at ss and 1.281 ns at ff, skew
                          0.489 and 0.175 ns; test_clk 3.398 ns and 0.509 ns; every
                          group within 108 ps of its offset at ss
hold-buffer share         1.04% (limit under 8%)
reset unknowns            patched RTL: no control output unknown 1,500 core cycles
                          after reset
ECO netlist               17,812 register, memory and port inputs agree with the
                          patched synthesis by simulation
memory pins               454 macro inputs, each from a flip-flop without a clear
scan shift                8 chains, 3,016 shift cycles, every stream repeated
clock gates               every register keeps its gate; 4 removed by the ECO, 56
                          new ones, all listed and ungated
views, check-views        257 pins agree; every Liberty port arc within 5.4 ps of
                          flat timing
timing classes            every class met; worst setup 0.520 ns (scan ports), worst
                          hold 0.121 ns (shift, test clock)
FIFO reset proof          the three properties proved unbounded at depth 16
========================  ==========================================================

Release 1.0
===========

Run signoff-9 is the release run. ``make signoff SIGNOFF_ARGS=--release``
ran on a clean clone of commit 2302d3d with an empty HOME and an empty build
folder. It synthesized the block, rebuilt the layout (layout-16: its final
DEF is byte-identical to the one that signoff-8 signed off), ran the sign-off
command with the release bars, and then every own check of the project.

Sign-off command
----------------

::

  PASS  drc          3 of 3 items passed, 2698 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals signoff-8's but the simulator's run time, so the record
check, which compares them with runs/signoff.csv, passed. Nothing stands in
``signoff/pending`` or ``tb/pending``.

==========================  ==============  ==============  ==============
figure                      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup WNS, func             +0.524 ns       +1.646 ns       +2.128 ns
hold WNS, func              +0.498 ns       +0.240 ns       +0.137 ns
setup WNS, shift            +4.871 ns       +6.227 ns       +6.708 ns
hold WNS, shift             +0.595 ns       +0.256 ns       +0.137 ns
==========================  ==============  ==============  ==============

* throughput 1,000 pixels per 1,000 core cycles; bench 11 of 11 runs from
  random starts, gatesim 22 of 22 on both netlists;
* coverage 99.4% of lines and 97.4% of branches; mutants 28 of 30, and 19 of
  20 in control logic;
* 43,604 cells, buffers and ties aside, against the planned 44,000; die
  2,935.26 x 2,105.28 um (6,179,544 um2, goal at most 6,200,000);
* power 104.8 mW on test=workload at tt_025C_1v80; IR drop 0.036%
  (0.644 mV) on vccd1 and 0.036% (0.639 mV) on vssd1;
* DRC 0 violations on 236 rules (memories as black boxes, density not
  checked), LVS clean.

Own checks
----------

========================  ==========================================================
check                     result
========================  ==========================================================
clock report              core_clk insertion 3.397 ns at ss and 1.267 ns at ff, skew
                          0.489 and 0.163 ns; camera and host trees at most 3.116 ns
                          and 0.142 ns of skew at ss; test_clk 3.397 ns and 0.508 ns;
                          every group within 105 ps of its offset at ss
hold-buffer share         1.04% (limit under 8%)
reset unknowns            no control output unknown 1,500 core cycles after reset
memory pins               every macro input from a flip-flop without a clear
scan shift                8 chains, 2,964 shift cycles, every stream repeated
clock gates               every register keeps its gate or stays ungated
views                     written for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                          with the schedule table
check-views               all 257 pins agree; every Liberty port arc within 5.4 ps of
                          flat timing (limit 20 ps); no obstruction outside the outline
timing classes            every class found and met; equal to run classes-1: worst setup
                          0.524 ns (scan ports), worst hold 0.137 ns
========================  ==========================================================

The group arrivals against the mean of the ordinary ``core_clk`` registers,
in ps (every offset 0):

=====================  =============  =============
group                  ss_100C_1v60   ff_n40C_1v95
=====================  =============  =============
u_stamp_table          -56 to -22     -12 to 4
u_sum_bank0            -32 to 88      -5 to 17
u_sum_bank1            1 to 43        10 to 12
u_minmax_bank0         -93 to -10     -20 to 6
u_minmax_bank1         85 to 92       30 to 44
u_coadd_bank0          48 to 68       9 to 18
u_coadd_bank1          -19 to -11     -8 to -4
u_guide                -78 to 96      -21 to 21
accumulator_capture    -105 to 82     -30 to 37
accumulator_result     -101 to 62     -26 to 31
=====================  =============  =============

What is open
------------

The release holds the weaknesses and the unbuilt items of the specification
(sections Known weaknesses and Not built yet): no test patterns, memory
timing on typical views scaled by standard-cell factors, IR drop with every
strap as a feed point, 0.10 ns of insertion margin, the camera FIFO's open
flag cleared asynchronously by the camera reset, and no run that shows the
minimum reset length to be needed. Slacks and clock figures that involve a
memory are estimates.
