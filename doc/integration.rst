SPU integration notes
=====================

The SPU is the chip's camera science-processing partition, delivered as a
hard block. It is one flat level, ``spu``, with eight SRAM macros inside and
pins on all four sides. ``ROW_WINDOWS``, the number of windows compared on a
row of each camera, is 8 (register ``CAPABILITY``). Because its signals use
met1 to met4 and its power grid met4 and met5, the top routes no signals
across it. Its supply pins are on met5, where the chip grid joins.

The behaviour at the ports and registers is given in the interface
specification. These notes give what the chip team needs to place, clock,
power and test the block.

Outline
-------

The flow sizes the core from the synthesized netlist at 45% utilisation and
1.4 to 1, so the outline follows the netlist. The figures below are those of
the routed layout of run layout-12 (``ROW_WINDOWS`` 8), whose LEF view
``make views`` writes. The derivation is in the specification, section
Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - run layout-12
   * - core
     - 2,915.0 x 2,050.9 um, from 10.12, 10.88 um
   * - die
     - 2,935.3 x 2,105.3 um
   * - left edges of the sum, min/max and co-add columns
     - x = 715.3, 1,458.7 and 2,202.0 um
   * - stamp table
     - R270 in the west strip at mid-height (x = 50.1 um, y = 711.5 um)
   * - guide memory
     - MX in the north-west corner (x = 50.1 um, y = 1,652.6 um)
   * - met5 strap pitch
     - 27.56 um
   * - ``core_clk`` pin
     - x = 1,428.5 um on the south edge

Coordinates are from the die's south-west corner. The met5 pitch differs
from the platform's default of 27.2 um so that one power and one ground
strap lie along the supply rails of the turned stamp table.

Ports and sides
---------------

Budgets are the part of each clock period that the top and the neighbour may
use outside the block.

.. list-table::
   :header-rows: 1
   :widths: 8 44 7 13 28

   * - side
     - ports
     - pins
     - clock
     - outside the block
   * - west
     - ``cam_clk0`` .. ``cam_clk3``, ``cam_rst_n0`` .. ``cam_rst_n3``
     - 8
     -
     - clocks, asynchronous resets
   * - west
     - ``cam_dataN[15:0]``, ``cam_validN``, ``cam_lineN``, ``cam_frameN``,
       ``cam_parityN`` for N = 0 to 3
     - 80
     - ``cam_clkN``
     - 32 ns input delay of 80 ns
   * - east
     - ``stamp_data[31:0]``, ``stamp_valid``, ``stamp_last``
     - 34
     - ``core_clk``
     - 8.7 ns output delay
   * - east
     - ``stamp_ready``
     - 1
     - ``core_clk``
     - 8.7 ns input delay
   * - north
     - ``guide_data[31:0]``, ``guide_valid``, ``guide_last``
     - 34
     - ``core_clk``
     - 6.0 ns output delay
   * - north
     - ``guide_ready``
     - 1
     - ``core_clk``
     - 6.0 ns input delay
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - 42
     - ``host_clk``
     - 10 ns input delay
   * - south
     - ``reg_ack``, ``reg_rdata[31:0]``
     - 33
     - ``host_clk``
     - 10 ns output delay
   * - south
     - ``core_clk``, ``host_clk``, ``core_rst_n``, ``host_rst_n``
     - 4
     -
     - clocks, asynchronous resets
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - ``test_clk``
     - shift mode only

The block has 255 signal pins: 88 west, 35 east, 35 north and 97 south.
Pins on the west and east edges are on met3, and pins on the north and south
edges on met2. Cameras 0 and 1 enter on the west edge between the stamp
table and the guide memory, cameras 2 and 3 below the stamp table. The stamp
stream is at the middle of the east edge, within 150 um of the band between
the macro rows. The guide stream is on the north edge between the guide
memory and the sum column. The register port, ``host_clk``, the resets and
the scan ports are on the south edge west of the south macro row.
``core_clk`` enters on the south edge below the channel between the sum and
min/max columns (x = 1,481.9 um in the first placement run), because the
root of its tree stands in the middle of the block. The east and north
outputs come straight from flip-flops, and each ready input feeds only a
two-entry skid buffer at the edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - clock
     - period
     - source
   * - ``core_clk``
     - 13.333 ns
     - chip clock generator
   * - ``cam_clk0`` .. ``cam_clk3``
     - 80 ns
     - each forwarded by its camera deserializer
   * - ``host_clk``
     - 20 ns
     - data-handling processor
   * - ``test_clk``
     - 40 ns
     - tester, into all six clock ports in shift mode

The functional clocks may be asynchronous to each other, and every crossing
between them is synchronised inside the block. Uncertainty is taken as
0.4 ns for setup and 0.05 ns for hold.

The port budgets count from the mean arrival of the clock at the block's
registers, not from its clock pin. That arrival is the block's insertion
delay after the pin, at most 3.5 ns, and the Liberty view gives it at each
corner. The top must balance the neighbours' clocks to it. The memory clocks
and two register groups of the accumulator are scheduled at offsets from the
mean arrival (the specification, section Clock tree and skew schedule). The
offsets stay inside the block and do not change the port budgets.

Resets
------

The six resets are active low, asserted asynchronously and released
synchronously inside the block. Each may be asserted alone and in any order
with the others. A reset must be held for the minimum length given in the
interface specification, section Resets, with every clock running.

Every flip-flop with a reset is cleared as soon as its reset is asserted.
The minimum length is set by the synchronisers that a reset does not clear,
which carry values from another domain and must clock the cleared value
through before the release. Two stages of the slowest clock take 160 ns, and
the minimum doubles that.

The host must keep two rules that follow from the resets:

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
``scan_out[i]``, and the chains are stitched in layout. On run layout-12,
11,599 scan flip-flops form chains of 1,449 and 1,450 flip-flops, with a
lockup latch at each of the ten changes of clock domain, so a load takes 1,450 test
clocks, 58 us at 25 MHz. No chain inverts. The scan shift check
(``make scan-shift``) shifts a pseudo-random stream through every chain of
the final netlist and finds each ``scan_out`` repeating it after the chain's
length (run scan-4).

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` are tied
to 0. A scan test leaves the memories and every register with arbitrary
contents. Before functional use the top must apply the core reset, and the
host must program the block again.

Power
-----

The block has one supply and one ground net, joined to the chip grid on met5
straps at a 27.56 um pitch that cross the whole block. The supply is 1.8 V
nominal. Static IR drop inside the block is at most 3% of each rail, 54 mV
at tt_025C_1v80, with 3 mW assumed for each of the eight macros. This is the block's part of
the limit. The drop in the chip grid up to the block's pins adds to it and
must be budgeted at the top.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database (run views-3, on layout-12). Each corner's Liberty view and SPEF
come from a session that loads only that corner's cells, since with several
corners loaded a timing view takes the slow corner's clock-to-output at the
fast corner too and hides hold misses at the top. The views are written from constraints without the
block's own driving cells, whose delay the model would otherwise count into
every arc from a port.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - view
     - contents
     - file
   * - GDS
     - the routed block with the cells and macros merged, pin shapes also on
       the drawing datatype
     - ``spu.gds``
   * - DEF
     - the routed block
     - ``spu.def``
   * - LEF
     - abstract: outline, pins, and each used layer blocked over the block
     - ``spu.lef``
   * - Liberty
     - one cell ``spu`` with port checks, arcs and the clock tree's delays at
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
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
     - constraints of the functional and shift modes, flat and resolved
     - ``spu_func.sdc``, ``spu_shift.sdc``
   * - skew schedule
     - offset and measured arrival of each group at the slow and fast
       corners
     - the specification, section Clock tree and skew schedule

Views that rest on the macros' timing are estimates, because the kit has a
typical Liberty model only for the SRAM macros. The timing model leaves out
path exceptions given with ``-through`` or ``-to`` (the crossing bounds of
the functional constraints), so its arcs on those paths may be tighter than
the block's own constraints.

What the top must provide
-------------------------

* The four functional clocks at the periods above, and the test clock on all
  six clock ports in shift mode.
* Each reset for at least its minimum length, with its clocks running.
* Cameras that keep the line and blanking rules of the interface
  specification, section Camera input. The window loader is timed to those
  rules.
* A downlink compressor that takes a cadence's stamp packets within ten
  frames of the camera, and an attitude-control neighbour that takes a
  frame's guide packets within one frame. A slower sink sets the overrun
  flags of the interface specification, section Registers.
* A host that keeps the four-phase handshake and the reset rules above.
* The met5 connection of the chip grid, and a clock route to the
  ``core_clk`` pin in the middle of the south edge.
