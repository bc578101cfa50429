Closure after the memory factors
================================

These runs follow the memory corner factors (runs/memory.rst). The factors
changed the constraints that synthesis and placement read, so the netlist and
the placement moved, and the layout was built again with a fixed outline.
Layout-14 is the released layout, and layout-15 repeats its clock tree and
later stages on the placement of layout-12.

Outline
-------

The die and core boxes are settings of the flow at layout-12's figures
(2,935.26 x 2,105.28 um, core from 10.12, 10.88 to 2,925.14, 2,094.40 um)
instead of being computed from each netlist. Built from the settings with
layout-12's netlist, the floorplan and the placement were identical to
layout-12's (DEF md5). The floorplan check now reports the starting
utilisation against 45% and fails when the outline differs from the
settings::

  PASS outline die: die 0.000 0.000 2935.260 2105.280 um, setting 0 0 2935.26 2105.28
  PASS outline core: rows 10.120 10.880 2925.140 2094.400 um, core setting 10.12 10.88 2925.14 2094.40
  PASS starting utilisation: 45.0% of the core (44439 cells and memories, 2730864 um2), target 45%

Its failing case widens the die by 10 um::

  tests/cases/floorplan_outline_moved.tcl: fails as expected (outline die)

The pin placer had centred every pin on the die edge, half outside the block,
and the abstract LEF's obstructions then reached 1 um below the outline
(found by the view check, runs/views.rst). The pin shapes are now moved inward
to end on the edge.

Clock insertion
---------------

Core insertion on layout-12 was 3.121 ns at ss against the 3.5 ns limit, and
earlier layouts had moved by up to 0.55 ns between placements. The new
placement showed why. With the tree settings of layout-12, copying the camera
FIFOs' clock gates stopped the tree builder (CTS-0900, "the tree does not
reach its root") on cam_clk2. With those gates held, the builder's own
estimate for the core tree was 3.33 to 3.47 ns (run cts-13). Its latest sinks
were window-slot registers: their gate sat at 799, 1,336 um, and five levels
under it reached registers of the same slot 400 um away::

  u_matcher.g_camera\[1\].g_set\[0\].g_slot\[2\].u_gate.u_cell(sdlclkp_4) @799,1336 3.444
  clkbuf_0__00542_(clkbuf_16) @799,1352 3.780
  clkbuf_2_0_0__00542_(clkinv_8) @648,1523
  ...
  clkbuf_leaf_1__00542_(clkinv_8) @383,1458 4.637 fanout 6

The builder balances every other branch to the latest one, so the spread of
one slot's registers set the insertion of the whole tree. How far the placer
spreads a slot's 46 registers varies from one placement to the next, and with
it the number of levels under each gate.

The clock tree stage now copies each core clock gate once for each cluster of
up to twelve of its registers (``CLOCK_GATE_FANOUT``), by location, and puts
each copy at its cluster's centre before the tree is built. The 64 slot gates
became 256 gates, each driving its registers directly, and the builder's
estimate fell to 2.55 to 2.92 ns on the same placement (run cts-14). The
camera FIFO gates are held while the tree is built: their trees are balanced
to the core tree afterwards in any case.

The routed layouts then showed two faults in the ECO's schedule trim:

* It moved the pins of several leaf nets of one group onto the same nearby
  leaf net, whose arrival it had read before the move. On layout-15's first
  build the accumulator result group ended 0.40 ns late and set the insertion
  (3.566 ns), and the next rounds only moved the pile between two nets. A
  leaf net now takes the pins of one net a round, and never more pins than it
  drives.
* Its delay cell for an early net overshot: a ``clkbuf_2`` took a net from
  -0.11 to +0.29 ns, and a ``clkbuf_4`` at the driver of a memory's clock took
  it from -0.26 to +0.30 ns over a 0.7 mm wire (layout-14's first build:
  insertion 3.474 ns). The three fastest trim cells (``clkbuf_16``,
  ``clkbuf_8`` and ``clkbuf_4``) are now each tried at the centre of the
  loads on the timer's estimate, the nearest is kept only if it comes nearer,
  and a net that crossed its offset is left alone.

The threshold for a trim rose from 100 to 120 ps, under the report's limit of
150 ps, because a trim step is about as large as the old threshold.

==========================  =========  =========  =========  =========  =========
Figure                      layout-12  layout-14  layout-15  cts-13     cts-14
==========================  =========  =========  =========  =========  =========
Placement                   layout-12  new        layout-12  first new  first new
Gate copies by cluster      no         192        192        no         192
Builder's copies            273        693        700        68         879
Builder's estimate (ns)     2.63-3.02  2.71-3.06  2.68-3.02  3.33-3.47  2.55-2.92
Core mean arrival, ss (ns)  2.799      3.002      2.992
Core insertion, ss (ns)     3.121      3.397      3.295
Core insertion, ff (ns)     1.184      1.267      1.256
Core skew, ss / ff (ns)     0.478 /    0.489 /    0.372 /
                            0.168      0.163      0.139
Worst group distance (ps)   95         105        118
Hold-buffer share           1.39%      1.04%      0.72%
==========================  =========  =========  =========  =========  =========

Runs cts-13 and cts-14 stopped after the tree stage; their figures are the
builder's own. They ran on the first placement of the new netlist, before the
pin shapes were moved inside the outline, which moved the placement a little. The other figures are from the clock report of each final
layout. On both placements the limit is met: 3.397 ns on the new one and
3.295 ns on layout-12's. The latest sinks of layout-14 are no longer behind a
gate. They are ordinary matcher registers 2.1 mm from the root, behind 13
cells of which several drive one load, the builder's own balancing::

  u_matcher.address_guide_hit$_DFF_PP0_/CLK            3.397    13     none  2085
  u_matcher.address_column[6]$_DFF_P_/CLK              3.396    13     none  2140

On layout-15 the latest are slot registers behind a gate copy, 1.4 mm from
the root (3.295 ns). The copies remove the levels under the gates, but the
margin to the limit is 0.10 ns on layout-14 and the mean arrival rose by
about 0.2 ns against layout-12. The builder's balancing, which pads the
nearer branches, is what remains of the insertion, and the stage does not
bound it.

Clock gates
-----------

Every register keeps the clock gate it had when placed, or stays ungated: the
tree and ECO stages check it (``cts: 11625 register clock pins keep their
clock gates``), and ``make check-clock-gates`` compares the final layout with
the placed one. The check counts gated and ungated registers, not which copy
of a gate drives them; the equivalence checks of sign-off cover that.

Worst paths by class
--------------------

Run classes-1 is ``make timing-classes`` on layout-16 with the parasitics of
run signoff-8. It lists the worst endpoints of each class of path, setup at
ss_100C_1v60 and hold at ff_n40C_1v95 in both modes, and fails if a class
is empty or a pattern matches nothing. Its failing cases (``make
timing-classes-negative``: a capture pattern that matches nothing, result
registers with no paths, a missing parasitics file) each failed for the
reason named. Slacks in ns:

=======================  ==========  =========  ===========  ==========
class                    func setup  func hold  shift setup  shift hold
=======================  ==========  =========  ===========  ==========
camera inputs            45.088      0.172      4.871        0.287
stamp stream             1.192       0.282      27.898       0.262
guide stream             1.831       0.228      28.536       0.208
register port            5.618       0.236      25.477       0.159
scan ports               0.524       0.223      27.230       0.203
reset inputs             10.322      untimed    untimed      untimed
memory read              2.112       6.907      15.445       20.240
memory address and data  8.345       0.207      35.012       0.207
accumulator capture      3.008       0.166      16.341       0.166
accumulator result       2.312       0.156      28.979       0.156
accumulator write-back   8.345       0.255      35.012       0.255
bounded crossings        5.247       untimed    untimed      untimed
internal core_clk        0.564       0.137      --           --
internal host_clk        8.768       0.197      --           --
internal cam_clk0..3     38.540      0.138      --           --
internal test_clk        --          --         16.734       0.137
=======================  ==========  =========  ===========  ==========

"untimed" classes were searched and found empty, as the constraints intend:
the resets and crossings are false for hold, and in shift the resets are
held released and one clock drives everything. Causes of the worst path of
each class, from the contributors that the report lists:

* scan ports, 0.524 ns: ``scan_in[7]`` to the scan input of
  ``u_matcher.frame_count[104]``. The functional constraints keep the scan
  ports' 10 ns shift budget against ``core_clk``, so the input arrives
  13.27 ns after the edge, and six buffer stages (1.25 ns) and the scan
  flip-flop's setup of 0.83 ns follow.
* internal ``core_clk``, 0.564 ns: ``u_guide_framer.pixel_total[0]`` to
  ``pixel_total[18]``, a ripple of full adders (21 stages, 10.8 ns; one
  ``fa_1`` takes 1.07 ns).
* stamp stream, 1.192 ns: ``stamp_ready`` arrives 11.97 ns after the edge
  (8.7 ns budget plus the mean arrival), and the skid buffer's load logic
  takes 11 stages, 2.0 ns.
* guide stream, 1.831 ns: ``guide_ready`` (6.0 ns budget) through the new
  input buffer and 13 more stages, 4.06 ns, into ``out_data[8]``.
* memory read, 2.112 ns: the stamp table's ``dout0[26]`` into the register
  file's read data, 0.98 ns of scaled clock-to-output after the falling
  edge, then eight stages (2.47 ns) of read select.
* accumulator result, 2.312 ns: ``stage2[22]`` (a tag bit) to
  ``write_state[51]``, through the tag compare, the operand select, the
  20-bit adder and saturation (30 stages, 9.34 ns).
* accumulator capture, 3.008 ns: sum bank 1's ``dout1[21]`` into
  ``capture_sum[21]`` (1.02 ns of scaled read, five stages 1.53 ns).
* register port, 5.618 ns; bounded crossings, 5.247 ns (a camera FIFO word
  through the matcher's row logic, 21 stages, against the 13.333 ns bound);
  memory address and data, 8.345 ns (``write_state[45]`` to sum bank 1's
  ``din0[13]`` round the macro, 12 stages).
* Hold at ff is set by direct register-to-register scan hops and short
  paths (0.137 to 0.166 ns), by hold-fixed port inputs (0.159 to 0.287 ns)
  and, into the memories, by ``u_loader.table_addr1[0]`` to the stamp
  table's ``addr1[0]`` through one buffer (0.207 ns, with the memories'
  scaled hold time).

Every class meets its checks, so none needed a fix at its cause.

The memory slacks of the final layout, after the factors (compare
runs/memory.rst, which gives them before and after on layout-12):

==============  ==========  ============  ==========  =========  ========
memory          read setup  read address  write data  hold into  hold out
==============  ==========  ============  ==========  =========  ========
u_stamp_table   2.112       11.033        10.229      0.207      6.907
u_sum_bank0     3.611       11.004        9.249       0.262      6.920
u_sum_bank1     3.008       10.386        8.345       0.328      7.066
u_minmax_bank0  3.939       9.851         10.211      0.255      6.945
u_minmax_bank1  3.388       9.226         9.241       0.337      7.099
u_coadd_bank0   3.538       11.226        9.398       0.258      7.076
u_coadd_bank1   3.137       10.806        9.161       0.332      7.127
u_guide         3.053       9.937         10.253      0.276      6.987
==============  ==========  ============  ==========  =========  ========
