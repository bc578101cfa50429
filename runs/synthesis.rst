Synthesis
=========

The block is synthesized flat at the slow corner (ss_100C_1v60, 1.60 V,
100 C) against the functional constraints, with the memories at their
typical view. Every register of the RTL keeps its name and polarity, and the
instantiated clock gates stay. The netlist, its reports and the reference for
the equivalence check are written to ``build/synth`` by ``make synth``. The
figures below come from run synth-3 (commit 927da69) unless another run is
named.

Results
-------

=============================  ==============
Figure (synth-3)               Value
=============================  ==============
Cells, memories included       50,760
Memories                       8
Flip-flops                     14,443
Clock gates                    192
Buffers                        883
Standard-cell area             559,144 um2
Memory area                    2,182,482 um2
Worst setup slack, estimate    +0.05 ns
Worst setup slack, report      -1.736 ns
Total negative slack, report   -185.3 ns
=============================  ==============

The estimate counts the wires of a rough placement, the clock tree and the
buffers that layout will add. The report times the netlist as written, with
ideal clocks and wire loads by fan-out, so its high-fanout nets (the core
reset and the window-set buses among them) are not yet buffered. Neither
times hold, and every path through a memory rests on its typical view, so
both slacks are estimates until the placed timing.

Cells by unit
-------------

``make synth-units`` repeats the run with each unit module kept, so that its
cells can be counted. That run has 47,940 cells in all, against the 50,760 of
the flat netlist.

=================  =========  =======  ============  ==========
Unit (synth-3)     Instances  Cells    Flip-flops    Area (um2)
=================  =========  =======  ============  ==========
reg_file           1          21,286   3,988         211,233
window_matcher     1          16,099   6,872         210,124
cdc_fifo           4          2,978    1,520         42,726
guide_framer       1          2,112    508           23,611
stamp_framer       1          1,985    441           21,576
accumulator        1          1,269    479           15,510
cosmic_stage       1          810      145           7,807
window_loader      1          807      305           10,679
cam_ingest         4          326      92            3,498
reg_port           1          87       38            1,353
guide_store        1          86       33            1,130
top level          1          95       22            977
=================  =========  =======  ============  ==========

The top level holds the eight memories, whose area is left out of its row,
and the reset synchronisers.

Size and ROW_WINDOWS
--------------------

``make synth-sizes`` synthesizes the block at five values of
``ROW_WINDOWS``. Each window adds a comparator and a slot to both window sets
of the four cameras, about 800 cells.

===========  ===============  ==================  ==================
ROW_WINDOWS  Standard cells   Area (um2)          Report slack (ns)
===========  ===============  ==================  ==================
8            44,671           473,449             -2.751
12           47,424           515,054             -1.820
16           50,752           559,144             -1.736
20           53,946           602,125             -1.102
24           57,373           644,412             -2.323
===========  ===============  ==================  ==================

``ROW_WINDOWS`` of 8 comes nearest the planned 37,000 cells and is the value
to set. It still leaves the block about 21% over the estimate, which no
accepted value reaches. The register file alone takes 21,286 cells, because
the state of the 256 table entries (started, pending, camera, kind and two
sets of four quality flags) is kept in flip-flops, each with its update logic
for cadence and frame ends, and is read through three 256-way lookups. The
estimate of the plan did not count it. The die is sized from these figures.

Critical paths
--------------

The latest paths of the timing report at ROW_WINDOWS 16:

===============================================  ==================================  =======  ========  ======
Start                                            End                                 Arrival  Required  Slack
===============================================  ==================================  =======  ========  ======
u_stamp_framer.word_total[0]                     u_stamp_framer.crc[12]              14.334   12.598    -1.736
u_guide_framer.word_total[1]                     u_guide_framer.crc[5]               14.260   12.627    -1.633
u_matcher.event_camera[1]                        u_matcher.cadence_count[127]        14.170   12.708    -1.462
u_accumulator.write_state[53]                    u_cosmic.write_data[31]             13.877   12.580    -1.297
u_matcher.current_set[2]                         u_matcher.request_row[0][1][9]      13.907   12.614    -1.293
===============================================  ==================================  =======  ========  ======

Both framers compute the packet length from ``word_total`` and pass the
header word through the 32-bit CRC step in the same cycle. The matcher steps
the 32-bit cadence count behind the decode of the camera that raised the
event. The cosmic stage adds the sum less the minimum and maximum to the old
co-add in one cycle. The estimate places the latest path in the guide
framer's ``pixel_total`` adder with 0.05 ns to spare, and the matcher's
column compare and cadence count within 0.09 ns. No RTL change has followed
yet: these paths are the first to watch in the placed timing.

The east port meets its budget with room in both runs. ``stamp_ready``
enters at 7.27 ns and reaches the skid buffer at 11.37 ns, 1.22 ns before it
is needed, and the stream outputs leave their flip-flops at 1.05 ns against
2.43 ns.

Equivalence
-----------

``make equivalence`` proves the synth-3 netlist equal to the RTL, with the
memories compared at their pins, in 16 s. The check was seen to fail once:
in a copy of the synth-2 netlist one NAND2 (``_037709_``) was turned into a
NOR2, and the job ended after 13 minutes without an answer, naming that gate
as the suspect. An undecided job fails the target like a difference.

``make equivalence-layout`` proves the placed netlist with its chains stitched, with
``scan_en`` held low and ``scan_out`` taken off both designs. It was tried
with the synth-3 netlist in place of the placed one and passed. It has not
yet run on a placement of synth-3.

Sign-off checks
---------------

The early sign-off run on the synth-3 netlist passes its lock, constraint,
exception and constrained checks in both modes. The crossing check passes
with the seven crossing entries of the sign-off configuration, on a DEF made
from the synthesized netlist without placement.

Open points
-----------

- Hold is not timed in synthesis, and no scan is in the netlist yet.
- The synthesis self-check proved every step but four of the seven steps on
  registers, which it only simulated. The equivalence proof covers the whole
  netlist.
- Sign-off's register-by-register check against the RTL does not run: its
  reader refuses the assertion blocks that are written as
  ``always_ff @(posedge clk or negedge rst_n) if (rst_n) assert ...`` in
  ten places of the RTL.
- The timer's setup check lists the data pins of the four core-side
  camera-reset synchronisers (``g_camera[*].u_read_reset``) as unconstrained,
  although the reset bound of 13.333 ns times them with 13 ns to spare. The
  bound stays, since only a clock on the camera resets would silence the
  check, and those resets are asynchronous.
- The structure check lists ``scan_in`` as unread and ``scan_out`` as
  constant until the chains are stitched.
- Synth-1 and synth-2 were run on RTL before its first commit. Their figures
  are kept for the record only.
