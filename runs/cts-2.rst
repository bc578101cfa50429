Clock insertion on release 2.0's layout
=======================================

Release 2.0's layout (run layout-22) reached 3.323 ns of ``core_clk``
insertion at ss_100C_1v60 on extracted wires, against the 3.3 ns that the
release aims at and the 3.5 ns limit. The tree stage had estimated 3.157 ns.
Runs cts-19 to cts-24 change the clock tree stage on layout-22's placement
and are each routed, finished and measured with ``make clock-report`` and
``make hold-share``. The changes were also run on layout-16's placement,
whose unchanged tree gives exactly the figures of run cts-16, to see how
they carry to another netlist and placement.

Cause
-----

The nine latest sinks of layout-22 are window-slot registers behind one copy
of a slot's clock gate, 1.5 to 1.8 mm from the root::

  u_matcher.g_camera[2].g_set[0].g_slot[7].slot_register[33]$_DFF_P_/CLK  3.323  9  u_matcher.g_camera[2].g_set[0].g_slot[7].u_gate.u_cell_copy2  1773

The nine registers are spread over 245 by 79 um. The tree builder made the
copy an ``sdlclkp_1`` and put a ``clkbuf_16`` under it for them, and the
branch above the copy carries a pair of single-load inverters. Every sink later
than 3.26 ns (74 sinks on 11 nets) hangs below a gate copy with tree levels
under it. In layout-22's tree stage the builder put levels under 48 of
the 55 core gates whose registers span more than 150 um (width plus height),
and under 21 of the 929 others.

Routing slowed these branches most. The path to the latest register came
out 0.219 ns later than the stage's estimate, against 0.153 ns for the mean
of all core sinks, because three heavily loaded nets stand in series at its
end:

=======================  ==============  ==============  ======================================
net on the latest path   estimated (pF)  extracted (pF)  routed length (um)
=======================  ==============  ==============  ======================================
root                     0.245           0.273           1,061 (met4 685, met3 376)
leaf, 22 loads           0.253           0.295           967 (met4 253, met3 328, met2 287,
                                                         met1 99)
below the gate copy      0.085           0.112           414 (met3 271, met2 85, met1 32,
                                                         met4 26)
=======================  ==============  ==============  ======================================

A global route of the tree stage's database, timed with
``estimate_parasitics -global_routing``, read the core mean 0.086 ns later
than extraction, and its error per sink (0.041 ns standard deviation) was
no smaller than that of the placement estimate (0.035 ns). It put only 2 of
the 69 branches below gate levels later than the latest ungated register, where
extraction puts 42 and the placement estimate 63. Balancing on global-route
wires would therefore not have aimed at the right branches, and it was not
tried.

Attempts
--------

Runs cts-19 to cts-24 change only the clock tree stage. Cts-19, cts-20,
cts-21 and cts-24 bound the span of the clusters before the tree is built,
so that no copy is wide enough to get levels under it. Cts-22 and cts-23
keep the clusters and change the builder's gated branches after the tree is
built.

=======  =================================================================  ============  ============
Run      Change to the tree stage                                           gate copies   gate copies
                                                                            of the stage  of the tree
                                                                                          builder
=======  =================================================================  ============  ============
cts-19   clusters also bounded to a span of 100 um, by clustering again     1,509         912
         with one cluster more until every one fits
cts-20   a cluster wider than 100 um split in two until none is             1,034         1,614
cts-21   the same at 150 um                                                 729           1,679
cts-24   the same at 200 um                                                 561           1,332
cts-22   each core gate drives its registers itself as ``sdlclkp_4``, and   192           728
         the levels under it are removed
cts-23   a wide gate copied again for each part of its registers within     192           728
         150 um, each part hung on the gate's own clock net, and the
         levels under it removed
=======  =================================================================  ============  ============

Figures on layout-22's placement, from the clock report and the hold share
of each final layout, with the slacks of the flow's own extraction:

====================================  =========  =======  =======  =======  =======  =======  =======
figure                                layout-22  cts-19   cts-20   cts-21   cts-24   cts-22   cts-23
====================================  =========  =======  =======  =======  =======  =======  =======
core insertion, ss (ns)               3.323      3.235    3.373    3.110    3.859    3.292    3.650
core insertion, ff (ns)               1.252      1.248    1.315    1.219    1.519    1.244    1.410
core mean, ss (ns)                    2.984      2.973    3.050    2.800    3.462    2.966    2.991
core skew, ss (ns)                    0.360      0.261    0.325    0.345    0.333    0.378    0.797
core skew, ff (ns)                    0.161      0.105    0.116    0.158    0.119    0.161    0.358
worst group from its offset, ss (ps)  110        89       119      89       110      99       305
test_clk skew, ss (ns)                0.383      0.332    0.342    0.345    --       0.414    --
setup WNS, ss (ns)                    +0.290     +0.382   +0.206   +0.553   +0.391   +0.586   +0.598
hold WNS, ff (ns)                     +0.145     +0.144   +0.135   +0.137   +0.142   +0.144   +0.144
hold-buffer share                     0.80%      0.75%    0.58%    0.48%    --       0.72%    --
standard-cell area (um2)              804,783    836,173  843,924  837,616  --       809,174  --
====================================  =========  =======  =======  =======  =======  =======  =======

Figures on layout-16's placement:

====================================  ==========  ======  ======  ======  ======
figure                                unchanged   cts-19  cts-21  cts-22  cts-23
                                      (cts-16)
====================================  ==========  ======  ======  ======  ======
core insertion, ss (ns)               3.187       3.343   3.370   3.142   3.753
core insertion, ff (ns)               1.219       1.289   1.307   1.205   1.409
core mean, ss (ns)                    2.774       3.058   3.077   2.754   2.798
core skew, ss (ns)                    0.514       0.307   0.344   0.475   1.153
worst group from its offset, ss (ps)  90          118     119     90      349
test_clk skew, ss (ns)                0.525       0.354   0.353   0.486   --
setup WNS, ss (ns)                    +0.636      +0.563  +0.837  +0.767  +0.277
hold WNS, ff (ns)                     +0.141      +0.149  +0.137  +0.139  +0.135
hold-buffer share                     0.93%       0.76%   0.64%   0.90%   --
====================================  ==========  ======  ======  ======  ======

Narrower clusters removed the late gated branches wherever they were tried:
on layout-22's placement no gate of cts-19 or cts-20 has levels under it,
and the latest sinks of cts-21 are ordinary register-file registers
(3.110 ns, 9 cells, no gate). The stage's estimate also came nearer
extraction (cts-21: mean 2.712 against 2.800 ns, latest 2.981 against
3.110 ns). But each set of clusters gave the builder a different tree. Its
path depth went from 7 to 12 levels (layout-22) to 9 to 10 (cts-21), 11 to
14 (cts-20) and 16 to 21 (cts-24), and the core mean moved by -0.18 to
+0.48 ns, more than the 0.09 ns by which the gated branches stood out
(3.323 against 3.231 ns for the latest register without a gate). On
layout-16's placement both cts-19 and cts-21 lifted the builder's latency
from 2.52 to 2.85 ns to 2.80 to 3.20 ns. Leaving its root in the band
there, or giving that root a buffer of its own at the channel's north end,
gave a mean of 3.13 ns at the stage against 2.93 ns with the root moved, so
the root move is not the cause. The copies also cost 4% of cell area in
cts-21 (26,169 um2 of gates and 9,390 um2 of buffers and inverters outside
the tree, less 6,753 um2 of tree cells).

Cts-22 is kept. It leaves the builder's input as it was, so the tree is the
unchanged one on each placement, and it gained 31 ps on layout-22's
placement and 45 ps on layout-16's, with every figure met in both modes. Its
latest sinks on layout-22's placement are the same nine registers, now at
3.292 ns: an ``sdlclkp_4`` driving a 245 um cluster directly is nearly as
slow as the gate and the buffer it replaces.

Cts-23 failed. The parts of 48 wide gates all hung on the leaf nets that had
driven the gates, one leaf came to 57 loads with 0.61 ns of slew at the
stage, and the insertion and skew went over their limits on both
placements.

Three more changes were tried at the tree stage alone on layout-22's
placement and not routed, since its estimate showed no gain worth a layout:
the gates with levels under them made ``sdlclkp_4`` with the levels kept
(latest 3.157 ns, unchanged), a ``clkbuf_16`` at the gate's place driving
one copy of the gate for each part (latest 3.203 ns, since the buffer and
the gate are as slow as before), and each late gate's clock input moved to
an earlier tree net within 200 um of the same polarity (28 gates moved,
latest 3.103 ns against 3.157 ns).

Not checked
-----------

* The kept change leaves layout-22's insertion 8 ps under the 3.3 ns aim.
  The gated branches are still the latest, and the builder's tree moves by
  more than that margin from one netlist to the next, so the next release
  can come out over the aim again (still well under the limit on every
  placement tried with the kept change).
* No change here bounds the builder's response to its input, which decides
  most of the insertion.
* The sign-off command was not run on these layouts; the slacks are the
  flow's own. DRC, LVS and the views were not checked.
* ``make check-clock-gates`` was run on cts-21 and cts-22 only (12,175
  register clock pins, 4,227 gated, none missing or changed, in both).
* The shift-mode report and hold share of cts-23 and cts-24 were not
  measured.

Sign-off of the kept change
---------------------------

Cts-22's stage went into release 2.1's layout (layout-24: 3.195 ns at ss,
against 3.280 ns on layout-23 with release 2.0's stage). The record run
signoff-20 on layout-24 then failed the sign-off command's clock slew limit
at the typical corner in both modes::

  FAIL  clocks       23 of 25 items passed, 5215 s
        fail slew/func/tt_025C_1v80: 250.09 ps (at most 150), u_matcher.g_camera[2].g_set[1].g_slot[1].slot_register[18]$_DFF_P_/CLK; 52 of 13805 pins over
        fail slew/shift/tt_025C_1v80: 250.09 ps (at most 150), u_matcher.g_camera[2].g_set[1].g_slot[1].slot_register[18]$_DFF_P_/CLK; 52 of 13805 pins over

The 52 pins are registers of wide slot clusters that an ``sdlclkp_4`` now
drives alone, where the builder's levels had kept the slew low. The flow's
own clock report checks slew only at ss, against its 0.5 ns limit, and the
runs above did not run the sign-off command, so neither showed it. The
change was taken out again, and release 2.1 keeps release 2.0's tree stage
(layout-23, 3.280 ns). A form of the change that keeps a level under a
gate whose cluster the gate cannot drive within the slew limit was not
tried.
