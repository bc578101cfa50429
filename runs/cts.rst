Clock tree
==========

The clock tree stage (``make cts``) builds every tree on the placed layout,
schedules the groups of the skew table in the specification, balances the
camera and host trees to the core tree, reads the functional constraints
again so that the port budgets count from the built tree, and repairs setup
and hold at ss_100C_1v60 and ff_n40C_1v95. Arrivals below are midway between
early and late at ss_100C_1v60, with wires estimated from the placement.

Runs cts-1 and cts-2 used the placement of commit 48cce43, runs cts-3 and
cts-4 that of commit 0d25133, and cts-5 that of commit f599798, whose
changed constraints moved the placement too.

Tree cells
----------

Runs cts-1 to cts-4 forced a trunk: a buffer at the south pin drove one wire
up the channel between the sum and min/max columns to a trunk buffer in the
middle of the band, from which the tree spread. Clock gates must stay inside
the tree builder's own search, because a list of nets (``-clk_nets``) left
the gated branches unbalanced, with 1.8 ns of skew from the 64 window-set
gates.

=====  =======  ================================  ==========  ============  =======  =========
Run    Commit   Tree cells                        Skew limit  Mean arrival  Skew     Setup WNS
=====  =======  ================================  ==========  ============  =======  =========
cts-1  48cce43  clkinv 4, 8, 16 and clkbuf 8, 16  0.25 ns     3.362 ns      0.25 ns  -1.715 ns
cts-2  48cce43  the same                          none        3.037 ns      0.20 ns  -1.415 ns
cts-3  0d25133  the same                          none        3.564 ns      0.23 ns  -2.070 ns
cts-4  0d25133  clkinv 8 and 16                   none        2.722 ns      0.19 ns  -1.058 ns
cts-5  f599798  clkinv 8 and 16, no forced trunk  none        2.828 ns      0.27 ns  +0.776 ns
=====  =======  ================================  ==========  ============  =======  =========

With a skew limit the tree builder trades skew for timing and builds deeper,
and later repairs may change the tree, which would move the schedule. The
limit was therefore dropped. The same cells gave 0.5 ns more on the second
placement, which left the late arrival of the latest register at 3.85 ns,
over the 3.5 ns limit. Trees of strong inverters alone gave the shortest
insertion of six cell sets tried on that placement, at the slow corner
(clkinv 4, 8 and 16: 2.944 ns; clkinv 16 with clkbuf 16: 3.388 ns), and
cts-4 keeps them.

On the placement of f599798 the forced trunk gave 3.160 ns, against 2.828 ns
without it. The root and trunk buffers alone took 0.8 ns, and the tree
builder, left to itself, puts its root in the same channel (1,439 um,
267 um) and its first level in the band (1,269 um, 1,257 um). Run cts-5
therefore builds no trunk of its own, and the stage stops if the root leaves
that channel. The insertion of these trees moved by up to 0.4 ns from one
placement to the next, so each layout's clock report is what counts.

In cts-4 every group lay within 60 ps of its offset after the tree, so the
schedule moved no pin. The camera and host trees were delayed at their roots
by two to six buffers each, to within 80 ps of the core tree.

Remaining misses
----------------

All 41 failing endpoints of cts-1 to cts-4 are register-port inputs (``reg_write``,
``reg_addr``, ``reg_wdata``) into ``u_reg_file.access_*``::

  The worst path runs from reg_wdata[6] to u_reg_file.access_wdata\[6\]$_DFFE_PP0P_/D, with slack -1.058.

Their input delay of 10 ns counts from the mean arrival of the host tree,
which is now balanced to the core tree (about 2.7 ns), and the crossing bound
of 13.333 ns ignores clock latency on the clock paths only. The same paths met
by about 0.4 ns before the host tree was balanced. Commit f599798 bounds
these inputs by two core periods, as the handshake allows, and cts-5 meets
setup at both corners.

Hold met at both corners after 54 hold buffers in cts-4 (worst 0.053 ns at
ff_n40C_1v95), and after 61 in cts-5 (worst 0.053 ns).

Gated branches
--------------

Layout-10 (commit 77ba91f, the scan order kept the accumulator groups
together, which moved the placement) missed the insertion limit: core_clk
reached 3.839 ns at ss_100C_1v60, with every domain over 3.5 ns, since the
camera and host trees are balanced to the core tree. The clock latency report
of that layout names the latest register::

  3.169   3.839 latency (rise)
          3.839 network latency u_matcher.g_camera[1].g_set[1].g_slot[5].slot_register[39]$_DFF_P_/CLK

The same kind of register was the latest on the layout before it (3.300 ns),
where its clock ran through seven levels to the window slot's clock gate
(1.70 ns), the gate, a sky130_fd_sc_hd__sdlclkp_1 (0.43 ns), and three more
levels that the builder put under the gate for about 60 registers (0.85 ns).
The builder balances every other branch to these, so the gated branches set
the insertion of the whole tree.

Runs cts-6 to cts-12 start from the placement of layout-10 (the same
placement in each, identical databases) and change only the clock tree
stage, in scripts outside the repository; the mean arrival is that of the
ordinary core_clk registers at ss_100C_1v60 on placement wires, and the
latency is the tree builder's own estimate over the core tree.

=======  ===================================================  ============  ==================
Run      Tree                                                 Mean arrival  Builder's latency
=======  ===================================================  ============  ==================
layout   layout-10's own: builder's root, weak gates          3.366 ns      --
cts-6    trunk of three buffers to the middle of the band,    3.944 ns      --
         gated nets listed
cts-7    gates made sdlclkp_4, otherwise as layout-10         3.366 ns      3.309 - 3.465 ns
cts-8    cts-6 with strong gates                              4.341 ns      2.820 - 2.956 ns
cts-9    strong gates, only the six port nets listed          3.239 ns      3.122 - 3.371 ns
cts-10   cts-9 below a one-buffer trunk                       3.616 ns      2.680 - 2.954 ns
cts-11   strong gates, the builder may copy gates             stopped       2.628 - 3.020 ns
cts-12   cts-9 with gate copies allowed                       3.239 ns      3.122 - 3.371 ns
=======  ===================================================  ============  ==================

* A trunk of our own costs more than it saves (cts-6, cts-8, cts-10): its
  buffers take 0.26 to 0.36 ns each, and with the gated nets listed the
  builder leaves their trees unbalanced against the rest (the windows' slot
  registers were 0.44 ns early against the memories in cts-8).
* A strong gate alone changes nothing while the builder still puts its own
  levels under it (cts-7). With only the port nets listed the gate drives its
  registers directly, and 1.58 ns of gate delay and 2.2 ns of slew at the
  registers replace the levels under it (cts-9, cts-12).
* Letting the builder copy the gates (cts-11) put 273 copies beside their
  registers and gave the lowest latency. The builder then placed the core
  root at 1,381 um, 1,257 um: in the band between the memory rows, which
  ran from 470 to 1,634 um, and the stage stopped on its own check that the
  root stands at the south edge. That check was written for the builder's
  earlier habit of rooting beside the pin; the plan asks for the root in the
  middle of the band. Commit 048a3e2 accepts a root in the channel between
  the pin and the lower three quarters of the band, still moved back to the
  middle of the channel if it strays sideways, and keeps the strong gates
  with copies.

Layout-11 (commit 048a3e2) rebuilds the layout with that tree: 273 gate
copies, root at 1,429 um, 1,257 um, mean arrival 2.847 ns after the stage,
and 3.350 ns of core insertion at ss on the routed layout (clock report).

Insertion margin
----------------

Layout-16's core tree reached 3.397 ns at ss, 0.10 ns under the limit, and a
late offset could use no more than that. Its latest register,
``u_matcher.address_guide_hit``, sat behind the root and 12 inverters, ten of
them clkinv_8. Five of the twelve drove a single load, three in a row, and
took 0.79 ns together. The builder pads the nearer branches with such chains
to balance them against the farthest, and routing then slowed the padded
clkinv_8 branches most: up to 0.27 ns against 0.10 ns on average for the
others, in the lowest stages where a clkinv_8 drove up to 155 fF with 0.29 ns
of slew.

Run cts-15 repeated the tree stage on layout-16's placement and stopped after
the builder, reading arrivals on a forecast of extraction from the kit's
rules (41 ps high against layout-16's routed arrivals, 15 ps of spread):

==========================================  ==============  =====  ===========
change to layout-16's tree                  builder (ns)    depth  latest (ns)
==========================================  ==============  =====  ===========
none                                        2.709 - 3.063   9-14   3.382
skew limit of 0.25 ns                       3.610 - 3.835   15-18  3.898
tree built on the forecast                  3.609 - 3.796   16-19  3.932
no timing-driven skew                       2.676 - 3.031   8-12   3.354
first level made clkinv_16                  unchanged       9-14   3.290
clkinv_16 alone                             2.520 - 2.851   8-13   3.140
==========================================  ==============  =====  ===========

A skew limit and a tree built on the forecast only made the builder balance
with more levels. The strength of the tree's cells moved the whole tree: with
clkinv_16 alone the core tree has 680 cells instead of 1,096. The builder then
warns that it cannot keep its slew and load aims in a tree of fair size and
builds for 1.6 times them (CTS-0914), and its leaves drive 19 to 24 registers
instead of 11 to 14. Its first level stands at the south end of the channel
and reaches the band at 0.63 ns, as layout-16's root did, so a trunk of our
own would gain nothing (cts-6 to cts-10 above found the same). On two other
placements, layout-12's and an earlier one, clkinv_16 alone took the latest
register from 3.324 to 3.184 ns and from 3.321 to 3.169 ns (run cts-17, tree
stage only).

Run cts-16 routed layout-16's placement with that tree: core insertion
3.187 ns at ss and 1.219 ns at ff, skew 0.514 and 0.146 ns, every group within
90 ps, hold share 0.92%. It left two slew misses (0.85 ns) on a pixel net
whose wire the ECO's reroute had stretched from 0.040 to 0.270 pF after its
slew repair.

Run layout-17 laid release 1.1's RTL out from synthesis with the old tree
settings and found how far a new placement can move the tree: core insertion
4.601 ns at ss, with the builder's own latency at 4.03 to 4.24 ns and 23 cells
above the latest window-slot registers. With clkinv_16 alone on the same
placement, the core tree came to 3.240 ns, but two faults of the ECO stage
showed:

* The trim moved a late memory pin (+0.131 ns) one level up the tree without
  checking the result, onto a leaf whose arrival was 0.42 ns early; both bank
  1 memories then lay 0.42 ns early, with 0.51 ns of slew on their clock pins.
  A move up is now kept only if the timer's estimate puts the pins nearer
  their offset.
* The tree stage balances the camera and host trees on placement estimates,
  which read the long core branches low. After routing cam_clk3 was 0.220 ns
  early, cam_clk1 0.165 and host_clk 0.155, and test_clk's skew in shift mode
  was 0.622 ns. The ECO stage now gives a small tree that is more than the
  trim threshold early on extracted wires one more step cell at its port.

The ECO stage also repeats its slew and load repair on extracted wires after
its reroute while any pin is over. Run layout-18 is layout-17's placement
with these changes:

===============================  =========  =========  =========
figure                           layout-17  layout-18  cts-16
===============================  =========  =========  =========
core insertion, ss / ff (ns)     4.601 /    3.239 /    3.187 /
                                 1.797      1.204      1.219
core mean, ss (ns)               4.225      2.797      2.774
core skew, ss / ff (ns)          0.321 /    0.482 /    0.514 /
                                 0.141      0.145      0.146
test_clk skew, ss (ns)           0.332      0.482      0.526
worst group at ss (ps)           113        133        90
camera and host mean, ss (ns)    4.16-4.39  2.71-2.82  2.82-2.91
hold-buffer share                          1.66%      0.92%
final setup / hold, ss (ns)      +0.386 /   +0.327 /   +0.636 /
                                 +0.502     +0.507     +0.527
final hold, ff (ns)              +0.075     +0.137     +0.141
===============================  =========  =========  =========

The slacks are the flow's own on the router's extraction; the sign-off
command was not run on layouts 17 and 18, nor on cts-16. Layout-18's latest
sinks are scan lockup latches and window-slot registers behind gate copies,
8 to 10 cells from the port.
