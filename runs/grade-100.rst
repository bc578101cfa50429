The 100 MHz grade
=================

Release 2.1's layout-25 was first timed at 10 ns, and two layouts were then
built to the 100 MHz constraints from the working tree of the plan, before
its commit: layout-26 with every offset at 0, and layout-27 with the stamp
table 600 ps early. Each was timed by class (``flow/timing_classes.tcl``, the
sessions of ``make timing-classes`` with ``CORE_PERIOD_NS=10.0``). Layout-25
was timed with the parasitics of the release run signoff-22, and the two
trials with the flow's own extraction of their final databases.

Runs
----

==========  ==========  ===========================================  =========================================
Run         Layout      Constraints                                  Result at ss_100C_1v60, 10 ns
==========  ==========  ===========================================  =========================================
classes-6   layout-25   release 2.1's, at 10 ns                      -2.535 ns, 2,533 failing endpoints
classes-7   layout-25   the grade's (scan ports, by unit)            -2.175 ns, 2,517 failing endpoints
layout-26   own         the grade's, offsets 0                       router: +0.116 ns, hold +0.144 ns at ff
classes-8   layout-26   the grade's                                  +0.117 ns, none failing
layout-27   own         the grade's, stamp table 600 ps early        router: +0.444 ns, hold +0.138 ns at ff
classes-9   layout-27   the grade's                                  +0.444 ns, none failing
==========  ==========  ===========================================  =========================================

Layout-25 at 10 ns
------------------

Release 2.1's netlist was synthesized to 13.333 ns, and at 10 ns its paths
fail in nearly every unit of the core domain (classes-7)::

  internal core_clk, 27709 endpoints, 2459 failing, worst -2.175 ns
  accumulator result, 81 endpoints, 29 failing, worst -1.168 ns
  guide stream, 102 endpoints, 29 failing, worst -0.357 ns
  memory read, 192 endpoints, 0 failing, worst 0.353 ns

The worst paths are the guide framer's ``pixel_total`` behind its
multiplier (24 stages, 10.26 ns of data), the stamp framer's CRC step from
its state (29 stages), the matcher's token from its address column, and
the accumulator's stage 2 through the add. With release 2.1's constraints,
``scan_in`` failed by 2.535 ns as well (classes-6), since its shift budget
of 10 ns is timed against the 10 ns core period in func.

The first 100 MHz layouts
-------------------------

Synthesis built to the 10 ns constraints gave 55,809 cells and -1.905 ns
with ideal clocks, where the worst paths were the matcher's row requests
before sizing. The flow then closed every class. The accumulator loop
(``write_state`` bit 35) takes 6.77 ns of data in 22 stages on layout-26,
against 9.47 ns on layout-22, and stage 2 into the result group meets at
1.127 ns.

=========================  =========  =========  =========
class                      layout-25  layout-26  layout-27
=========================  =========  =========  =========
memory read                0.353      0.895      1.270
memory address and data    5.327      4.195      4.239
accumulator capture        1.294      1.589      1.544
accumulator result         -1.168     1.127      1.080
accumulator loop           0.823      1.442      1.451
internal core_clk          -2.175     0.117      0.444
func hold at ff            0.146      0.141      0.136
=========================  =========  =========  =========

In layout-27 the stamp table's tree branch was moved up two levels in the
clock tree stage, and its clock pins came within 36 ps of the offset in the
second round::

  clock: u_stamp_table round 1, +0.552 to +0.553 ns from its offset
  clock: u_stamp_table round 2, -0.036 to +0.007 ns from its offset

Its read setup rose from 0.895 to 1.270 ns, its read address fell from
6.944 to 6.307 ns and its write data from 6.880 to 5.983 ns, and its hold
into the memory rose from 0.237 to 0.499 ns. The gain in read setup is less
than the offset because the repair then sized the read path less.

Not checked: neither trial was signed off, and their figures rest on the
flow's extraction and on the memories' scaled typical views. The figures
of layout-27 leave out two misses that its final report lists: the stamp
table's clock pins had 0.555 and 0.541 ns of slew at ss against the 0.5 ns
limit, and the design review found them (design review record, section
Release 3.0, G1).

Towards the release layout
--------------------------

===========  ======================================  ==========================================================
Run          Change                                  Result
===========  ======================================  ==========================================================
layout-28    layout-27 from the committed flow's     the same DEF and GDS as layout-27
             working tree
signoff-23   both grades on layout-28, stopped       crossings failed at both grades: chain 0 left camera 2's
                                                     domain from ``u_fifo.u_write_open.meta``, a synchroniser's
                                                     first stage, into a lockup latch
layout-29    scan stitch keeps every flip-flop       the stitch traded ``meta`` with ``q``; the stamp table
             ahead of a lockup latch off a first     came 152 ps from its offset (limit 150) after routing,
             stage                                   and the ECO's trim found no cell that came nearer
crossings-1  sign-off's crossings check, layout-29   9 of 9 items passed
layout-30    the stamp table's offset at -650 ps,    router: +0.595 ns, hold +0.141 ns at ff; group 102 ps
             where two tree levels put it            from its offset; insertion 3.301 ns
signoff-24   both grades on layout-30, stopped       stopped when the design review showed the stamp table's
                                                     clock pins over the slew limit (G1)
layout-31    every offset at 0                       router: +0.379 ns, hold +0.145 ns at ff; insertion
                                                     3.303 / 1.242 ns, groups within 117 ps, hold buffers
                                                     0.86%
===========  ======================================  ==========================================================

Layout-31 is built from commit 466a9eb and is the layout of the record
runs.

The bench at 10 ns
------------------

The locked bench was run at 10 ns on release 2.1's RTL (run bench-5). Ten
of its twelve runs pass::

  fail run/test=throughput,registers,stream_walk: BENCH FAIL 4 mismatches, after: BENCH MISMATCH at 375.554 us: camera 0 flooded its FIFO but FLAGS reads 02020202
  fail run/test=entries,walks: BENCH FAIL 2 mismatches, after: BENCH MISMATCH at 687.554 us: stamp entry 0 should be waiting to be sent

Run bench-6 repeated that build by hand at other periods and seeds, with
probes bound to a copy of the RTL that only print. The FIFO flood fills no
FIFO at 10 ns, because its cameras at 40.08 ns offer a word every 4.008
core cycles and the round robin takes one every 4; it overflows from
11.0 ns. The throughput window reports 750 pixels per 1,000 cycles at
10 ns, 787 at 10.5 ns and 1,000 at 13.333 ns, in step with what the cameras
offer. In ``test=entries,walks`` the 1,024-cycle clear ends before camera
0's second one-pixel frame at 10 ns, so camera 0 starts a frame early. Both
are the bench's stimulus, and the other findings are listed in the
specification, section Known weaknesses.

=================  ==================  ==========================================
+period_ns         pixels_per_kcycle   throughput,registers,stream_walk
=================  ==================  ==========================================
10.0               750                 FAIL 4 (flood)
10.8               810                 FAIL 17 (flood and the clear's window)
11.0               825                 FAIL 4 (the clear's window only)
12.0               900                 PASS
13.333             1000                PASS
=================  ==================  ==========================================

Record runs
-----------

Both grades were signed off with ``--record`` on layout-31 (commit 466a9eb,
the working tree clean), side by side with six jobs each: signoff-25 for
``spu100`` and signoff-26 for ``spu``. Timing, clocks, electrical, SDC,
exceptions, DRC, LVS, power and drop passed at both grades. The project's
own checks of the same layout passed (run own-31), and its clock report on
the runs' parasitics (run clocks-1) gave::

  core_clk  ss_100C_1v60  10431      3.044    3.422         met        0.426    met
  core_clk  ff_n40C_1v95  10431      1.191    1.309         met        0.150    met

At 100 MHz the bench, coverage and mutants checks fail only on the two
bench runs of run bench-5, and the goal of 1,000 pixels per 1,000 cycles
reads the bench's 750. Each stands in ``signoff/pending`` with its cause.

At 75 MHz the bench passed 12 of 12 runs, gatesim 24 of 24, coverage
99.514% of lines and 98.344% of branches, and the mutants 27 of 30 and 16
of 20 in control logic, with release 2.1's survivors. The run still ended
SIGNOFF FAIL, on the comparison of the final netlist with the RTL::

  FAIL  rtl          5 of 6 items passed, 12226 s
        fail registers: 559 of 10681 registers' next states differ from the RTL: g_camera[0].u_fifo.read_binary[0], ...
        note: 3094 registers of the RTL have no partner: u_reg_file.cadence_start_delay[1], u_matcher.request_row[47], ...

Signoff-25 paired every register of the same netlist and RTL in the same
hour and passed all seven items of the same check, and the check alone
under ``spu`` on the same layout passed 7 of 7 in 541 s (run rtl-1). The
failing run's intermediate model (``rtl/abc.aig``, 217,102 bytes) was twice
the size of the passing runs' (101,694 and 101,706 bytes). The cause was not
found in this release, so the failure is not listed as a miss of the
layout, and it is recorded here. The record of release 3.1 (section The RTL
comparison of signoff-26) gives it: the check was starved by the load of
both record runs and went on with another read of the RTL.

=========  ============================  ============================
figure     75 MHz (signoff-26)           100 MHz (signoff-25)
=========  ============================  ============================
setup      +0.515 / +1.639 / +2.097 ns   +0.485 / +1.714 / +2.255 ns
hold       +0.574 / +0.264 / +0.144 ns   +0.574 / +0.264 / +0.144 ns
power      111.2 mW                      139.0 mW
IR drop    0.036% (0.644 mV)             0.043% (0.768 mV)
=========  ============================  ============================
