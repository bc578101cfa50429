Release 2.0
===========

Release 2.0 ends every block of a stamp word by a walk of the cosmic stage
at each block end, ends a stopped camera's cadence and sends it, and is laid
out again from synthesis. This record gives the runs that decided it. The
specification's sections Cosmic-ray stage, Budgets, Size and Release 2.0
hold the design, and the design review's section Release 2.0 its findings.

Change and review
-----------------

The change was written into both specifications first (commit f94272b) and
reviewed before any RTL by a reviewer who had only the requirements and the
two specifications. Six of the eleven findings were serious: the walk and a
token of the other bank needed the one set of stage-2 and stage-3 registers
(W1); the walk could overrun the blanking with 1,024 words, and the budgets
had assumed a word in every entry (W2); a late walk's discarded word kept the
previous cadence's co-add (W3); a core reset restarted the block tags so that
words left unwalked counted at once (W4); a stop one frame after a cadence
end overwrote the co-adds being sent (W5); and a stop by ``CONTROL[0]`` left
the entries pending and locked (W6). The fixes (commit 8e4535a) are a walk
only in cycles without a stamp token, a hold of the walked camera in its
FIFO, a clear of every walked sum word and of all sum words after a core
reset, a held stop, and a stamp framer that finishes ended cadences
whatever the enables are.

Tests on both RTLs
------------------

The testbench and the reference model were changed from the documents by
someone other than the RTL's author. The same bench was run by the sign-off
command on release 1.1's RTL (commit 2e941a9) and on release 2.0's. On
release 1.1 six of the twelve runs fail, each for a behaviour that release
2.0 changes, and the other six, whose tests did not change, pass::

  FAIL  bench        14 of 20 items passed, 1044 s
        fail run/test=workload: BENCH FAIL 6 mismatches, ... stamp packet of camera 2 entry 53 (21 words) word 1: design 004d3508, model 004d3548
        fail run/test=throughput,registers: BENCH FAIL 9 mismatches, ... unexpected guide packet: camera 1 entry 6, 35 words
        fail run/test=accumulate: BENCH FAIL 3 mismatches, ... stamp packet of camera 3 entry 72 (6 words) word 1: design 0011481c, model 0011485c
        fail run/test=block_ends,disable_at_cadence_end: %Error: stamp_framer.sv:417: Assertion failed in spu_tb.dut.u_stamp_framer.a_end_with_start
        fail run/test=entries: BENCH FAIL 31 mismatches, ... unexpected guide packet: camera 0 entry 250, 13 words
        fail run/test=reset_length: BENCH FAIL 20 mismatches, ... stamp packet of camera 0 entry 1 (23 words) word 1: design 00550100, model 00550140

With assertions left out, ``block_ends,disable_at_cadence_end`` gives 877
faults on release 1.1 (843 of them in ``block_ends``): words that missed
exposure 9 keep co-add 0 and no dropped flag, and the packets of a camera
stopped at its cadence end go out at the next enable with the next
cadence's count, the fault that release 1.1 listed. ``workload`` and
``accumulate`` fail because their overlapped stamps' words never get a
sample and release 2.0 flags them dropped. ``throughput,registers`` and
``entries`` fail because release 2.0 starts no camera during the 1,024
cycles of its reset sweep, and ``reset_length`` because of the block-end
walks it now resets. On release 2.0's RTL all twelve runs pass, and so do the 24 gate-level
runs on the synthesized and final netlists (run signoff-18).

Synthesis and layout
--------------------

The first synthesis of release 2.0 gave 50,083 cells, against 44,582 for
release 1.1's RTL with the same script and the plan's 46,200 (run synth-20;
the specification's section Size gives the reasons).

==========  =========================================  ==========  ======  =========  ========  =====
run         change                                     insertion   skew    groups     setup ss  hold
                                                       ss (ns)     ss (ns) (ps)       (ns)      ff
==========  =========================================  ==========  ======  =========  ========  =====
layout-19   release 2.0's RTL from synthesis           3.186       0.477   102        +0.732    0.134
layout-20   root at the channel's north end            3.247       0.466   116        +0.785    0.136
place-1     cosmic stage held by the co-add column     3.548       0.385              +0.579    0.136
layout-21   pins from release 1.0's table              3.193       0.383   103        +0.649    0.134
layout-22   pins made exactly as the table gives them  3.323       0.360   110        +0.290    0.145
cts-18      layout-22 with eight registers a gate      3.443       0.372   197 over   +0.352    0.147
==========  =========================================  ==========  ======  =========  ========  =====

Layout-19's root, beside the pin, drove the whole 1.1 mm wire to two
first-level inverters with 0.54 ns of slew, over the 0.5 ns limit; the
root now stands at the channel's north end, 20 um below the band. Place-1
held the cosmic stage's registers in the empty east of the band, beside the
co-add column, as its data flow suggests; the placer then spread the
matcher further from the root and the tree missed the insertion limit, so
the stage's logic is left where the placer puts it, between the capture
registers and the co-add column. Layout-20 passed every check of the
sign-off command but the function group (run signoff-17, 23 checks), but
its pin placer had moved 187 of the 255 signal pins from release 1.0's
positions with the new placement. Every pin is now placed from a table of
release 1.0's pins, and ``make check-pins`` compares the final layout with
it. Layout-21 placed the pins by their centres, and 131 vertical pins came
out 5 nm taller; layout-22 makes each shape as the table gives it.

Layout-22 is the release's layout. Its placement differs from layout-21's
(the pins' shapes were 5 nm different), and its core tree reaches 3.323 ns,
23 ps over the 3.3 ns aim (runs/cts.rst, section Insertion margin, and the
specification's Known weaknesses). Slack figures above are the flow's own
on the router's extraction.

Sign-off
--------

Run signoff-17 ran the sign-off command on layout-20 with every check but
the function group and the record: 23 checks passed, DRC 0, LVS clean.

Run signoff-18 is ``make signoff SIGNOFF_ARGS=--record`` on layout-22 in the
working build, and wrote runs/signoff.csv (commit 04d7251)::

  SIGNOFF PASS spu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_pixels_per_kcycle=1000 synth_cells=50075 cell_area_um2=8.0478e+05
    wire_length_um=4.9086e+06 power_mw=105.93 setup_slack_ns=0.45868 hold_slack_ns=0.13785
  mutants  all 26 of 30 caught (at least 85 %), control 18 of 20 (at least 70 %)
  coverage lines 99.507 %, branches 98.145 %
  SCAN PASS: 8 chains, 3102 shift cycles

Every own check of the same run passed: the pins against the table, the
clock report, the hold-buffer share (0.80 %), the four-state reset check,
the memory pins, the scan shift, the clock gates (12,175 register clock
pins, 4,227 gated, none missing or changed), the views and their read-back,
the timing classes and the FIFO proof.

Run signoff-19 is the release run: ``make signoff SIGNOFF_ARGS=--release``
on a clean clone of commit 04d7251 with an empty HOME and an empty build
folder. Its layout is byte-identical to layout-22 (final DEF compared), and
its outcome is in runs/release.rst.

What was not checked
--------------------

* The matcher's hold of a walked camera: no sign-off run has a walk that
  outlasts the blanking (specification, Known weaknesses).
* Insertion is 23 ps over the 3.3 ns aim on the release's layout.
* The bench takes 48 s, over the sign-off command's 40 s aim.
* Six mutants survive (specification, Known weaknesses); two of them are
  new and have no better test yet.
