SPU integration notes
=====================

The SPU is the chip's camera science-processing partition, delivered as a
hard block. It is one flat level, ``spu``, with eight SRAM macros inside and
pins on all four sides. ``ROW_WINDOWS``, the number of windows compared on a
row of each camera, is 8 (register ``CAPABILITY``). Its signals use met1 to
met4 and its power grid met4 and met5, so the top routes no signals across
it. Its supply pins are on met5, where the chip grid joins.

The behaviour at the ports and registers is given in the interface
specification. These notes give what the chip team needs to place, clock,
power and test the block. Every figure names the run that measured it. The
layout is that of release 3.2, run layout-33, laid out from synthesis to
the 100 MHz constraints, with the ECO stage's trim of the core clock tree
(specification, section Clock tree and skew schedule). A figure below that
names an earlier run was measured on that run's layout. Release 3.1's
layout-31 and release 2.1's layout-25 (run signoff-22) stay buildable from
their commits.

Release 3.2
-----------

Release 3.2 changes the RTL and is a new layout, run layout-33, built from
synthesis in the same outline, with the same pins, pin order and power
pins. Ports, registers and packet formats are unchanged, but every hand-off
view must be taken anew. What the top and the host see:

* A guide entry becomes pending only at a frame end that the guide framer
  takes, and a stamp entry only at a cadence end that the stamp framer
  takes. After a lost guide frame or a skipped cadence, an entry that has
  started meanwhile is sent first for the next frame or cadence that is
  taken, with that period's number and data, not with those of the period
  still being sent (interface specification, sections Started entries and
  Stamp packets).
* The guide framer looks for a camera's guide entries sixteen at a time,
  so a frame end takes it 33 core cycles whatever the camera's entries, and
  each packet at most 21 more and 4 for each data word. With
  ``guide_ready`` high, the frame ends of four cameras at the shortest
  frames that the camera interface allows are all taken at both grades, as
  long as the host keeps the guide entries of all cameras within the limit
  of the interface specification (section Guide packets). Frames beyond it
  are lost and counted in ``GUIDE_LOST``.
* Every frame whose marker comes while its camera's FIFO is full counts as
  a cut exposure with no samples, so the camera's exposure and cadence
  counts keep their places however many markers come before the FIFO has
  room again. Its guide packets carry the cut flag if the guide framer
  takes its frame end (interface specification, section Frame checks).
* The read side of each camera FIFO takes the camera reset as a synchronous
  clear on ``core_clk`` (section Resets). The minimum reset lengths are
  unchanged.

Release 3.1
-----------

Release 3.1 keeps release 3.0's RTL, constraints and layout. The release
layout is layout-31 rebuilt from the release commit, and ``make signoff``
checks its final DEF and date-free GDS against the checksums of layout-31
(``make check-release-layout``), so every hand-off view of release 3.0
stands. What changed is the testbench, which now tests both grades. The
interface specification now states two outcomes that release 3.0 already
had: when a stop held behind the previous cadence ends (section Enables),
and that camera 1 has the round robin's first turn after a core reset
(section Shared resources). Nothing that the top takes changes.

Release 3.0
-----------

Release 3.0 is one layout that is signed off at two speed grades, 75 MHz
(``core_clk`` at 13.333 ns) and 100 MHz (10.0 ns). It changes no pin, pin
position, pin order, outline, power pin or clock pin, no register address
or packet format, and no RTL. It is a new layout, built to the 100 MHz
constraints, so every hand-off view must be taken anew. What the top takes
from each grade:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 75 MHz
     - 100 MHz
   * - ``core_clk`` period
     - 13.333 ns
     - 10.0 ns
   * - functional constraints of the views
     - ``spu_func_75mhz.sdc``
     - ``spu_func_100mhz.sdc``
   * - Liberty, LEF, SPEF, netlists, GDS, ``spu_shift.sdc``,
       ``spu_schedule.txt``
     - the same files at both grades
     - the same files at both grades
   * - east port (``stamp_*``), each way
     - 8.7 ns
     - 6.5 ns
   * - ``scan_out`` in func
     - 10.0 ns
     - 6.5 ns
   * - north, register, camera and scan ports in shift
     - as release 2.1
     - as release 2.1
   * - resets reach every synchroniser within
     - 13.333 ns
     - 10.0 ns
   * - minimum reset length, every reset
     - 26.7 ns
     - 26.7 ns serves (camera resets 20.0 ns, host reset 10 ns)
   * - sum-word clear after a core reset
     - 13.7 us
     - 10.2 us
   * - camera pixels against the pipeline
     - 50 of 75 Mpix/s
     - 50 of 100 Mpix/s

The top balances the neighbours of each port to the block's mean clock
arrival, which the views give and which is the same at both grades, since
the tree is built once. Every offset of the skew schedule is 0. At 100 MHz
no block-end walk that the interface allows outlasts the frame blanking.

Release 2.1
-----------

Release 2.1 changes no pin, pin position, pin order, outline, power pin or
clock pin, and no register address or packet format. It is a new layout,
so every hand-off view must be taken anew. What the top must take from it:

* The host writes a table entry's word 0 and then its word 1, as
  ``TABLE_ADDR`` steps from one to the other. The write to word 0 stops the
  entry and the write to word 1 starts it again from both words, so a host
  that changed word 0 alone must write word 1 after it (interface
  specification, section Started entries). A write to word 1 is
  acknowledged a few core cycles later than other writes, after the block
  has read word 0 back.
* A stamp entry of height or width 0, or of more than 1,024 words, never
  starts and sends no packet.
* The camera FIFOs hold 32 words. Every block-end walk of a layout of stamps
  in which no two entries share a word ends before they overflow, so no such
  layout cuts a frame; release 2.0's worst layouts cut the next frame with
  the FIFO overflow flag. A camera reset during a walk drops up to 32
  waiting pixels.
* A camera that stops is no longer held behind its own walk, so the first
  frame after a re-enable is processed whatever the walk's length.
* ``stamp_valid`` and ``scan_out[0]``, whose nets also feed logic inside,
  are each driven by a buffer of their own, so the load that the top puts
  on them no longer reaches the block's own paths (section Hand-off views).
* The timing views, the clock figures below and the skew schedule are those
  of the release's layout (section Clocks).

Release 2.0 (commit 04d7251) ended every block of a stamp word by a walk of
the cosmic stage, and its notes follow.

Release 2.0
-----------

Release 2.0 changes no pin, pin position, pin order, outline, power pin or
clock pin, and no register address or packet format. It is a new layout,
so every hand-off view must be taken anew. What the top must take from it:

* The stamp packets' dropped flag now also marks a stamp word that missed
  its last sample of exposure 9 or had no sample in a block, and such a
  word's samples reach the co-add (interface specification, section
  Accumulation). Ground software that read the flag as a low count only
  must read it as "some word of the stamp missed samples in this cadence".
* A camera that stops processing, by ``CONTROL[0]`` or its own enable, ends
  its cadence at that frame end, and that cadence's stamp packets are sent,
  with its own cadence number, whatever the enables are (section Enables).
  Release 1.1 sent nothing for such a cadence, or held it until the next
  enable.
* After a core reset the block clears its 1,024 stamp sum words in 1,024
  core cycles (13.7 us at 75 MHz) and starts no camera before then
  (section Resets).
  A host that enables the cameras at once loses at most one frame of each.
* At a block end a camera's first pixels may wait in its FIFO until the
  block's words have been ended. In the worst legal layouts of stamps this
  overruns the frame blanking, and the camera's first frame after the block
  end is cut with the FIFO overflow flag (specification, section Budgets).
* The timing views, the clock figures below and the skew schedule are those
  of layout-20. The core tree is 0.15 ns shorter than release 1.1's, so the
  top's clock balancing to the block's mean arrival changes.

Release 1.1 (commit d4f06f0) added register ``GUIDE_LOST`` at 0x11 and the
lost flag in bit 7 of word 1 of a guide packet, and made the FIFO's read
side take a camera reset two or three ``core_clk`` edges after
``cam_rst_nN`` falls; release 2.0 keeps all three.

Outline
-------

The outline is fixed at the chip top's figures and is a setting of the flow
(``DIE_AREA`` and ``CORE_AREA``). The floorplan check fails if the layout
leaves it. At the first placement the cells, with every flip-flop at the
area of its scan twin, and the macros fill 45.0% of the core (run
layout-16).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value (run layout-16)
   * - die
     - 2,935.26 x 2,105.28 um (6.18 mm2), from 0, 0
   * - core
     - 10.12, 10.88 to 2,925.14, 2,094.40 um
   * - left edges of the sum, min/max and co-add columns
     - x = 715.3, 1,458.7 and 2,202.0 um
   * - stamp table
     - R270 in the west strip at mid-height (x = 50.1 um, y = 711.5 um)
   * - guide memory
     - MX in the north-west corner (x = 50.1 um, y = 1,652.6 um)
   * - met5 strap pitch
     - 27.56 um

Coordinates are from the die's south-west corner. The met5 pitch differs
from the platform's default of 27.2 um so that one power and one ground
strap lie along the supply rails of the turned stamp table. Every pin shape
lies inside the die and ends on its edge.

Pins
----

Pins on the west and east edges are on met3 (0.8 x 0.3 um), and pins on the
north and south edges on met2 (0.28 x 2.0 um). Positions are the pin
centres along the edge, in um from the south-west corner, in run layout-16.
The block has 255 signal pins: 88 west, 35 east, 35 north and 97 south.

.. list-table::
   :header-rows: 1
   :widths: 10 48 12 30

   * - side
     - ports
     - layer
     - position
   * - west
     - camera 0: ``cam_clk0``, ``cam_rst_n0``, ``cam_data0[15:0]``,
       ``cam_valid0``, ``cam_line0``, ``cam_frame0``, ``cam_parity0``
     - met3
     - y = 1,524.9 to 1,553.5
   * - west
     - camera 1, the same ports
     - met3
     - y = 1,414.7 to 1,443.3
   * - west
     - camera 2, the same ports
     - met3
     - y = 662.7 to 691.2
   * - west
     - camera 3, the same ports
     - met3
     - y = 341.7 to 370.3
   * - east
     - ``stamp_data[31:0]``, ``stamp_valid``, ``stamp_last``,
       ``stamp_ready``
     - met3
     - y = 1,141.4 to 1,197.1
   * - north
     - ``guide_data[31:0]``, ``guide_valid``, ``guide_last``,
       ``guide_ready``
     - met2
     - x = 673.7 to 705.0
   * - south
     - ``scan_in[7:0]``
     - met2
     - x = 30.6 to 37.0
   * - south
     - ``scan_en``, ``scan_mode``, ``core_rst_n``
     - met2
     - x = 74.8, 486.9 and 512.7
   * - south
     - ``scan_out[7:0]``, ``host_clk``, ``host_rst_n``, ``reg_req``,
       ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - met2
     - x = 615.7 to 694.8
   * - south
     - ``core_clk``
     - met2
     - x = 1,428.5
   * - all
     - ``vccd1``, ``vssd1``: 76 met5 straps each, across the block
     - met5
     - 27.56 um pitch

``core_clk`` enters below the channel between the sum and min/max columns,
because the root of its tree stands in that channel and the tree spreads
from the middle of the band between the macro rows. The east and north
outputs come straight from flip-flops, and each ready input feeds only a
two-entry skid buffer at the edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 25 25

   * - clock
     - period
     - source
     - insertion, ss / ff (run own-36, the flow's extraction)
     - skew inside, ss / ff
   * - ``core_clk``
     - 13.333 ns at 75 MHz, 10.0 ns at 100 MHz
     - chip clock generator
     - 3.330 / 1.294 ns (mean 3.057 / 1.177 ns)
     - 0.294 / 0.182 ns
   * - ``host_clk``
     - 20 ns
     - data-handling processor
     - 3.183 / 1.177 ns (mean 3.029 / 1.119 ns)
     - 0.015 / 0.011 ns
   * - ``cam_clk0`` .. ``cam_clk3``
     - 80 ns
     - each forwarded by its camera deserializer
     - 3.127 to 3.337 / 1.212 to 1.337 ns (means 2.945 to 3.087 / 1.117 to
       1.184 ns)
     - at most 0.233 / 0.123 ns
   * - ``test_clk``
     - 40 ns
     - tester, into all six clock ports in shift mode
     - 3.337 / 1.337 ns (mean 3.052 / 1.172 ns)
     - 0.301 / 0.223 ns

Insertion is the latest arrival at any register, memory or gate of the
clock after its pin, and the mean is that over the ordinary registers
(``make clock-report`` on layout-33 in the release run, run own-36, with
the flow's extraction by the kit's rules, as the hand-off views are
timed). On sign-off's parasitics (run clocks-6) the same trees read:
``core_clk`` 3.465 / 1.373 ns (mean 3.187 / 1.247 ns, skew 0.290 /
0.180 ns), ``host_clk`` 3.161 / 1.177 ns (mean 3.008 / 1.119 ns), the
camera clocks 3.133 to 3.416 / 1.213 to 1.389 ns (means 2.952 to 3.134 /
1.125 to 1.217 ns, skew at most 0.260 / 0.139 ns) and ``test_clk`` 3.465 /
1.389 ns (mean 3.156 / 1.229 ns, skew 0.389 / 0.217 ns); the 3.5 ns limit
is held on these. The figures are the same at both grades, since the tree
is built once. The functional clocks may be asynchronous to each
other, and every crossing between them is synchronised inside the block.
Uncertainty is taken as 0.4 ns for setup and 0.05 ns for hold.

The port budgets count from the mean arrival of the clock at the block's
registers, not from its clock pin. The top must therefore balance the
neighbours of each port to that mean arrival at each corner, which the
Liberty views give. The camera and host trees are delayed at their roots to
within 0.12 ns of the core tree's mean on the routed layout with the flow's
extraction (0.24 ns on sign-off's parasitics, on which the core tree
reads later), so that one test clock can drive all six pins in shift
mode. The memory clocks and two register groups of the
accumulator are scheduled groups (specification, section Clock tree and
skew schedule). Every offset is 0 in this release, and the measured
arrivals of each group are written with the views (``spu_schedule.txt``).
The groups stay inside the block and change no port budget.

Port budgets
------------

Each budget is the part of the clock period that the top and the neighbour
may use outside the block, counted from the mean arrival above. The block
assumes that the chip drives each input from a ``sky130_fd_sc_hd__buf_4`` at
the block edge and each clock from a ``sky130_fd_sc_hd__clkbuf_8``, and that
each output drives one buffer input and a short stub, 10 fF in all. Every
input slew is held to 0.5 ns inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``cam_dataN``, ``cam_validN``, ``cam_lineN``, ``cam_frameN``,
       ``cam_parityN``
     - ``cam_clkN``
     - 32.0 / 0 ns
     -
   * - ``stamp_ready``; ``stamp_data``, ``stamp_valid``, ``stamp_last``
     - ``core_clk``
     - 8.7 / 0 ns at 75 MHz, 6.5 / 0 ns at 100 MHz
     - 8.7 / 0 ns at 75 MHz, 6.5 / 0 ns at 100 MHz
   * - ``guide_ready``; ``guide_data``, ``guide_valid``, ``guide_last``
     - ``core_clk``
     - 6.0 / 0 ns
     - 6.0 / 0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``; ``reg_ack``,
       ``reg_rdata``
     - ``host_clk``
     - 10.0 / 0 ns
     - 10.0 / 0 ns
   * - ``scan_in``; ``scan_out``
     - ``core_clk`` (``test_clk`` in shift)
     - 10.0 / 0 ns (in func only its hold is timed)
     - 10.0 / 0 ns, and in func 6.5 / 0 ns at 100 MHz
   * - ``core_rst_n``, ``host_rst_n``, ``cam_rst_nN``
     - none
     - reach every synchroniser within one core period (13.333 or 10.0 ns)
     -

The host holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from before
``reg_req`` rises until ``reg_ack``, so the core samples them one core edge
after the request's synchroniser, within two core periods. In shift mode the functional
ports keep their budgets against ``test_clk``.

Resets
------

The six resets are active low, asserted asynchronously and released
synchronously inside the block. Each may be asserted alone and in any order
with the others, and released in any order. A reset must be held for the
minimum length given in the interface specification, section Resets
(26.7 ns at both grades), with every clock running.

Every flip-flop with a reset is cleared as soon as its reset is asserted,
and each domain's reset synchroniser holds the domain in reset for two of
its own clock cycles after the release. The read side of each camera FIFO
is the exception: it takes the camera's reset through a two-stage
synchroniser on ``core_clk`` as a synchronous clear, so its empty flag
moves only at a ``core_clk`` edge and its path into the matcher is timed
like any other, and only the core reset clears it at once. In scan test
both resets reach it straight from the ports. A camera FIFO reopens only
after both of its sides have seen both of their resets released, and the
register port acknowledges only when both the host and the core are out of
reset. The host must keep two rules that follow from the resets:

* After any reset, the host writes ``TABLE_ADDR`` before it uses
  ``TABLE_DATA``. A table access cut by a core reset is made again at table
  address 0, and one cut by a host reset can be made twice.
* After every core reset, power-up and scan test included, the host writes
  again every stamp-table entry that it uses, with word 0's enable bit set.
  The core reset clears the record of written entries, and an entry not
  written since then never starts. The table itself keeps its contents, and
  unused entries need not be written.

Scan
----

In shift mode the top drives one 25 MHz test clock into ``core_clk``,
``host_clk`` and the four camera clocks, holds ``scan_mode`` at 1 and
controls ``scan_en``. ``scan_mode`` bypasses the reset synchronisers, so the
resets stay controllable during test. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the chains are stitched in layout. In release 2.1
(layout-25), 13,795 scan flip-flops form chains of 1,720 to 1,725
flip-flops, with a lockup latch at each change of clock domain, so a load
takes 1,725 test clocks, 69 us at 25 MHz. No chain inverts. The scan shift
check (``make scan-shift``) shifts a pseudo-random stream through every
chain of the final netlist and finds each ``scan_out`` repeating it after
the chain's length (run signoff-22, 3,514 shift cycles).

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` are tied
to 0. A scan test leaves the memories and every register with arbitrary
contents. ``scan_mode`` changes only while all six resets are asserted,
because the read side of each camera FIFO takes its reset and clear from
the synchronisers again when ``scan_mode`` falls. Before functional use the
top releases the core reset with the functional clocks running, and the
host must program the block again. No test patterns are delivered.

Power
-----

The block has one supply, ``vccd1`` at 1.8 V nominal, and one ground,
``vssd1``, joined to the chip grid on 76 met5 straps each at a 27.56 um
pitch that cross the whole block. The workload bench run (``test=workload``)
draws 107.9 mW at tt_025C_1v80 (56.0 mW in the macros, 21.7 mW in the clock
trees, 0.13 mW of leakage) with 3 mW assumed for each of the eight macros
(run signoff-22; 105.9 mW in release 2.0). Fed over every met5 strap, the
static IR drop inside the block is 0.036% (0.644 mV) on the worse of
``vccd1`` and ``vssd1`` (run signoff-22), against the block's budget of 3% of each
rail (54 mV). The drop in the chip grid up to the straps adds to it and must
be budgeted at the top; the chip's feed points were not known, so the
block's figure assumes an ideal source on every strap.

Hand-off views
--------------

The views of release 2.0 are written by ``make signoff`` (or ``make
views``) into ``build/flow/views`` from the final database. Each corner's Liberty view and SPEF come from a session that loads
only that corner's cells, since with several corners loaded a timing view
takes the slow corner's clock-to-output at the fast corner too and hides
hold misses at the top. The views are written from constraints without the
block's own driving cells, whose delay the model would otherwise count into
every arc from a port, and with the memory corner factors of that corner.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - view
     - contents and how it is made
     - file
   * - GDS
     - the routed block streamed from the final DEF with the kit's cell and
       macro layouts, pin shapes also on the drawing datatype
     - ``spu.gds``
   * - DEF
     - the routed block
     - ``spu.def``
   * - LEF
     - abstract written by the layout tool: outline, pins, and each used
       layer blocked over the block
     - ``spu.lef``
   * - Liberty
     - one cell ``spu`` with port checks, arcs and the clock tree's delays,
       written by the timer at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``spu_<corner>.lib``
   * - netlist
     - Verilog of the routed block, with scan stitched, without and with
       supply pins
     - ``spu.v``, ``spu_power.v``
   * - SPEF
     - parasitics of the routed block at each corner (the kit's largest,
       nominal and smallest extraction rules)
     - ``spu_<corner>.spef``
   * - SDC
     - constraints of the functional mode at each grade and of the shift
       mode, flat and resolved, at tt_025C_1v80; every other view serves
       both grades
     - ``spu_func_75mhz.sdc``, ``spu_func_100mhz.sdc``, ``spu_shift.sdc``
   * - skew schedule
     - offset and measured arrival of each group at ss_100C_1v60 and
       ff_n40C_1v95, from the clock report of the final layout
     - ``spu_schedule.txt``

``make check-views`` reads the written views back without touching the
layout. The abstract LEF is compared pin by pin with the views' DEF, which
must be the final DEF byte for byte. Every signal and supply pin must have
the same name, direction, use, layers and die side in both, each of its
rectangles must lie within 0.005 um (the manufacturing grid) of one in the
DEF, and no obstruction may reach outside the outline. The same pins and
directions must be the ports of ``spu.v``, of ``spu_power.v`` (which alone
adds ``vccd1`` and ``vssd1``) and of the cell in each Liberty view.

For timing, each corner's Liberty view is linked as the only cell of a small
top, with the block's clocks propagated and the block's 5% on-chip variation
derate on cell and net delays. Its port figures are compared with flat
timing of the routed block from the views' DEF and that corner's SPEF, cell
Liberty and memory views, under the functional constraints without driving
cells. Every figure counts from zero at the port. An input's setup is its
late data delay to the capturing register, less the early clock latency
there, plus the register's setup or recovery time. Its hold is the late
clock latency less the early data delay, plus the hold time. Clock to
output is the late or early arrival at the output from the clock port's
edge, into the block's 10 fF load. Every port, clock and check must exist
on both sides, and the figures must agree within 20 ps. Inputs are compared
without slew, as the views were written, and again at 0.079 ns, an index of
the Liberty's tables. At zero slew the setup and hold figures are table
entries and agree to 0.1 ps. The clock-to-output arcs are interpolated in
load and differ by a few ps, so 20 ps leaves room for interpolation while a
100 ps error fails.

The view's delay arcs (clock to output, and the clock tree's own delays)
carry no on-chip variation derate, while its setup and hold figures already
include it. The top must therefore derate the view's delays by the block's
5% and must not add a check derate. Without that derate the clock-to-output
arcs read 271 ps short of flat timing at ss_100C_1v60, 145 ps at
tt_025C_1v80 and 93 ps at ff_n40C_1v95 (views of layout-12).

Each output whose net also feeds logic inside the block (``stamp_valid``
and ``scan_out[0]``) is driven by a buffer of its own, so the load that
the top puts on it does not reach the block's own paths. Without that
buffer the setup of ``stamp_ready`` depended on the load on
``stamp_valid``, and the views, which are written with a heavy load on
every output, read it 62 to 74 ps over flat timing (layout-23, runs
own-22 and arc-1). On release 2.1's views (layout-25, run views-9) every
setup and hold arc agrees with flat timing within 5.5 ps and every
clock-to-output arc within 5.9 ps, and all 257 pins agree. On the views of release
2.0 (run signoff-18) each corner and slew compares
147 setup arcs (ten of them recovery checks of the reset synchronisers), 132
hold arcs and 109 clock-to-output arcs of each kind, and all 257 pins agree
exactly. Release 1.1's views (run signoff-15) differed from flat timing by
at most 5.4 ps.

.. list-table:: Liberty against flat timing, worst difference (ps), run signoff-18
   :header-rows: 1

   * - corner
     - input slew (ns)
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - ss_100C_1v60
     - 0
     - 0.0 (``cam_data0[1]``)
     - 0.0 (``cam_data1[3]``)
     - +3.7 (``guide_data[14]``)
     - -5.0 (``reg_rdata[2]``)
   * - ss_100C_1v60
     - 0.079
     - -3.6 (``cam_data2[14]``)
     - 0.0 (``reg_addr[2]``)
     - +4.7 (``reg_rdata[4]``)
     - -3.8 (``guide_data[14]``)
   * - tt_025C_1v80
     - 0
     - 0.0 (``cam_data0[12]``)
     - 0.0 (``cam_data2[7]``)
     - +2.0 (``stamp_data[29]``)
     - -2.3 (``guide_data[18]``)
   * - tt_025C_1v80
     - 0.079
     - -2.5 (``cam_data2[14]``)
     - +0.4 (``reg_wdata[12]``)
     - +2.0 (``stamp_data[1]``)
     - -2.3 (``guide_data[18]``)
   * - ff_n40C_1v95
     - 0
     - 0.0 (``cam_rst_n2``)
     - 0.0 (``cam_data0[0]``)
     - +2.3 (``stamp_data[11]``)
     - -1.5 (``reg_rdata[18]``)
   * - ff_n40C_1v95
     - 0.079
     - -1.9 (``cam_data2[14]``)
     - -0.3 (``scan_in[5]``)
     - +1.7 (``stamp_data[11]``)
     - -2.0 (``guide_data[9]``)

A positive difference is a Liberty figure larger than the flat one.
``make check-views-negative`` runs two failing cases on edited copies of the
views: with the LEF pin of ``stamp_valid`` moved to the west edge the check
fails with ``pin stamp_valid: side west in the LEF, east in the DEF``, and
with the slow corner's setup of ``stamp_ready`` raised by 100 ps it fails
with a difference of +100.0 ps. The first run of the check, on the views of
layout-12, failed on the LEF's obstructions, which reached 1 um below the
outline because the pins then straddled the die edge (runs/views.rst).

Not checked: the LEF against the GDS, the shift mode (the Liberty views are
functional only), the Liberty's pulse-width, period and clock-tree arcs,
table entries other than the two input slews and the block's own output
load, and the written SDC views.

Views that rest on the macros' timing are estimates, because the kit has a
typical Liberty model only for the SRAM macros, scaled to each corner by
factors from the standard cells (specification, section Memories). The
timing model leaves out path exceptions given with ``-through`` or ``-to``
(the crossing bounds of the functional constraints), so its arcs on those
paths may be tighter than the block's own constraints.

What the top must provide
-------------------------

* The four functional clocks at the periods above, and the test clock on all
  six clock ports in shift mode.
* Each reset for at least its minimum length, with its clocks running.
* Drivers and loads at the ports as assumed above, and neighbours balanced
  to the block's mean clock arrival.
* Cameras that keep the line and blanking rules of the interface
  specification, section Camera input. The window loader is timed to those
  rules.
* A downlink compressor that takes a cadence's stamp packets within ten
  frames of the camera, and an attitude-control neighbour that takes a
  frame's guide packets within one frame. The guide framer's limit counts
  its own rate, which the neighbour keeps by holding ``guide_ready`` high
  while packets come. A slower sink sets the overrun flags of the
  interface specification, section Registers, and loses guide frames,
  which ``GUIDE_LOST`` counts.
* A host that keeps the four-phase handshake and the reset rules above,
  and lays out the guide entries of all four cameras within the guide
  framer's limit: the sum over the entries of 21 core cycles and 4 for
  each data word must stay within 931 less 2 for each stamp entry at
  75 MHz, and within 1,466 less the same at 100 MHz, for frames as short as
  the camera interface allows (interface specification, section Guide
  packets).
* The met5 connection of the chip grid, a share of the IR budget for its
  own grid, and a clock route to the ``core_clk`` pin in the middle of the
  south edge.
