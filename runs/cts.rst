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
