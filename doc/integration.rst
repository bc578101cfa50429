SPU integration notes
=====================

The SPU is the chip's camera science-processing partition, delivered as a
hard block. It is one flat level, ``spu``, with eight SRAM macros inside, a
core of about 2.89 by 2.06 mm at the first floorplan (the specification,
section Floorplan), and pins on all four sides. Because its signals use met1
to met4 and its power grid met4 and met5, the top routes no signals across
it. Its supply pins are on met5, where the chip grid joins.

The behaviour at the ports and registers is given in the interface
specification. These notes give what the chip team needs to place, clock,
power and test the block.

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
``core_clk`` enters on the south edge near x = 1,393 um from the core's west
edge, below the channel between the sum and min/max columns, because the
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

Every flip-flop is cleared as soon as its reset is asserted. The minimum
length is set by the synchronisers that a reset does not clear, which carry
values from another domain and must clock the cleared value through before
the release. Two stages of the slowest clock take 160 ns, and the minimum
doubles that.

Scan
----

In shift mode the top drives one 25 MHz test clock into ``core_clk``,
``host_clk`` and the four camera clocks, holds ``scan_mode`` at 1 and
controls ``scan_en``. ``scan_mode`` bypasses the reset synchronisers, so the
resets stay controllable during test. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. With about 11,500 flip-flops the eight chains hold about
1,440 each, and a load takes about 58 us at 25 MHz.

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` are tied
to 0. A scan test leaves the memories and every register with arbitrary
contents. Before functional use the top must apply the core reset, and the
host must program the block again.

Power
-----

The block has one supply and one ground net, joined to the chip grid on met5
straps that cross the whole block. The supply is 1.8 V nominal. Static IR
drop inside the block is at most 3% of each rail, 54 mV at tt_025C_1v80,
with 3 mW assumed for each of the eight macros. This is the block's part of
the limit. The drop in the chip grid up to the block's pins adds to it and
must be budgeted at the top.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - view
     - contents
     - status
   * - GDS
     - the routed block with the macros merged
     - not yet built
   * - LEF
     - outline, pins and obstructions
     - not yet built
   * - Liberty
     - port timing at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80
     - not yet built
   * - netlist
     - Verilog of the routed block, with scan stitched
     - not yet built
   * - SPEF
     - parasitics of the routed block
     - not yet built
   * - SDC
     - constraints of the functional and shift modes
     - not yet built
   * - skew schedule
     - offset and measured arrival of each group at the slow and fast
       corners
     - offsets planned, no arrival measured

Views that rest on the macros' timing are estimates, because the kit has a
typical Liberty model only for the SRAM macros.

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
* A host that keeps the four-phase handshake. After power-up or a scan test
  the host writes word 0 of every stamp-table entry, with the enable bit
  clear for unused entries, before it sets ``CONTROL``, because the table
  holds arbitrary data until then.
* The met5 connection of the chip grid, and a clock route to the
  ``core_clk`` pin in the middle of the south edge.
