Release 1.1 ECO
===============

Release 1.1 changes the block as a functional ECO on release 1.0's final
database (layout-16): the camera FIFO's read side takes the camera reset
only through its own synchroniser, and lost guide frames are counted and
flagged (specification, section Release 1.1). The released RTL, flow and
layout stay as they are. ``make signoff`` rebuilds layout-16, checks its
DEF and GDS against release 1.0's checksums, applies the patch in eco/ to a
copy of the sources, runs the ECO stages and signs the result off with
``signoff/spu_eco.toml``.

Patch and review
----------------

The change was written into the specification and the interface
specification first and reviewed before the patch (design review, section
Release 1.1, findings R1 to R6). The patch touches four RTL files:
``cdc_fifo.sv`` (read-side open flag, third pointer stage, an assertion that
the empty flag moves only at a read clock edge), ``guide_framer.sv`` (lost
counts and flags), ``reg_file.sv`` (``GUIDE_LOST``) and ``spu.sv`` (wiring,
and an assertion that the read side's reset moves only at a core clock
edge), with the reference model and the testbench.

Synthesized with the record of the released run's operators, the patched
netlist differs from the released one at 44 register inputs (8 reset pins
of the FIFOs' open flags, 4 frame-flag inputs of the guide framer and the 32
bits of the host read data), has 56 new registers and drops 4 (bit 3 of the
matcher's frame flags, no longer read). 20 of the new registers only delay
an existing signal and take over its loads, and 342 gates are copied for
the other cones (run eco-7, ``cones.rpt``). That is the patch's synthesized
size: 398 cells.

Goals
-----

The goals of ``signoff/spu_eco.toml`` follow from that size, S = 398, with
factors taken from the development runs below on the same patch:

==============  =====  =====================================================
figure          goal   derivation
==============  =====  =====================================================
cells_added     1,194  3 S: each new cell, and up to two cells of repair or
                       fill for it (the copies drive the layout's long wires
                       with synthesis's sizes, eco-5 and eco-6)
cells_removed   597    1.5 S: the replaced cones with their buffers
cells_moved     0      every start cell stays where it is
nets_rerouted   3,980  10 S: the nets of each new cell and the neighbours
                       that the router moves round it
==============  =====  =====================================================

Tests
-----

Every new or changed test was run on the released RTL (with the patched
model and testbench) and on the patched RTL. ``test=guide_lost`` (seed 12)
failed on the released RTL with 15 mismatches, ``GUIDE_LOST`` reading 0 and
the lost flag clear, and passes on the patched RTL. ``test=reset_transfer``
(seed 9), whose last sweep resets a camera at eight offsets in a core cycle
and around a word's write while the FIFO holds words, passes on the released
RTL, because a simulation without delays cannot show the race. With only the
patch's assertion block added to the released FIFO it fails on
``a_empty_at_edge`` (camera 3 at 245.728 us), and it passes on the patched
RTL. The assertions exist in RTL simulation only; at gate level the same
runs check the packets and registers.

Mutants and coverage of the patched design: 28 of 30 mutants caught, 19 of
20 in control logic, 99.42% of lines and 97.66% of branches. Mutant 94, the
lost count of camera 3, survived the first draw because only two cameras
lost frames; the test now makes every camera lose one. The three survivors
are listed in the specification (Known weaknesses).

The testbench also found a fault that is in both releases: a camera that is
disabled in the frame that ends its cadence gets a cadence end without a
cadence start, and its packets wait until it is enabled again. The run that
shows it, ``test=disable_at_cadence_end``, fails on both RTLs and is run by
hand, because a failing run among the sign-off runs would also stop the
mutant check. It is listed in the specification.

Formal proof
------------

``make fifo-proof`` proves the patched FIFO with its reset synchronisers,
unbounded at its real depth of 16, in about 95 s: while either side is in
reset as the read side sees it, no word passes and the FIFO stays empty
until both sides are open again; no word is popped that was not pushed
since; and the empty flag moves only at a core clock edge or with the core
reset. The first synchroniser stages may settle either way, one edge late.
The third property took 34 auxiliary invariants, each proved (k-induction);
without them ``abc pdr`` was still undecided after 26 minutes. Two
invariants first stated were false, which the traces showed to be artefacts
of the settling model. ``make fifo-proof-negative`` shows the released FIFO
failing the third property and a copy without the third stage failing the
second.

Development runs
----------------

The ECO stage was built on layout-16, first with a patch of the FIFO alone
(runs eco-trial to eco-2), then with the whole patch.

eco-trial
  The layout tool's own netlist update, given the patched synthesized
  netlist, swapped every scan flip-flop back to its plain twin (11,701
  cells changed master), removed 4,820 cells and dropped the wires of
  29,001 nets, because the synthesized netlist has no scan. It was not used
  further.

eco-1
  flow/eco_cones.py compared the two synthesized netlists by simulation and
  copied the cone of every register whose next state differed: 354 register
  inputs, nearly all in the matcher, because every pick reads the FIFO's
  empty flag, and 1,128 copied gates. After routing, setup missed by
  9.921 ns at ss: the copies kept synthesis's sizes on the layout's long
  wires (an a21oi_1 drove 116 fF at 3.7 ns of slew).

eco-2
  A new register whose input is an existing register's output now takes
  over that output's loads, where the patched logic reads the new register
  in its place. The FIFOs' 20 third-stage registers so take over the
  synchronisers' outputs, and nothing behind them is copied: 20 cells
  added, 4 removed, 8 reset pins moved, setup +0.345 ns at ss.

eco-3
  The whole patch, 361 copied gates. 11 of the 32 ``host_rdata`` bits had
  first looked unchanged, since the random patterns seldom hit the decode
  of the new register address; a register input whose patched cone reads a
  new register is now taken as changed. The equivalence checker stopped on
  ``u_matcher.frame_flags[15]``, a removed register whose output still fed
  the next flip-flop's scan input. A removed flip-flop now leaves its
  chain, which is joined around it once the logic that only it read has
  gone.

eco-4
  The project's own comparison of the ECO's final netlist with the patched
  synthesis, by the same simulation (``make eco-compare``), found seven bits of ``host_rdata`` and
  two lost flags wrong. The copies had reused nets of the released
  synthesis by name, and the layout's repairs had rebuilt some of that
  logic under the same names. The comparison now simulates the layout's own
  netlist, so a net is reused only where the layout carries the same
  function, and no difference remained.

eco-5
  The core reset's root multiplexer had taken all 37 new reset pins
  (recovery -2.1 ns). A new load now takes the nearest of the layout's
  nets that carry its function (189 of 383 moved), and setup before repair
  went from -5.294 to -3.507 ns.

eco-6
  Sign-off's electrical check (run signoff-11) found four pins at up to
  0.527 ns of slew, at the output of a copied a221oi_1 whose load was a
  single nearby buffer, and then (run signoff-13) 95 scan-enable pins of the new flip-flops
  at 0.542 ns. Repair now runs two rounds, the second on extracted wires
  with a 20% slew margin, makes weak copied gates one size stronger until
  their own output meets the target, and frees the scan enable for the
  slew repair as release 1.0's ECO does. Only the nets of the ECO's cells
  and the nets that the patch changed are repaired; the start's other
  69,195 nets are held. New cell names were also written with their
  brackets unescaped, which left 194 nets without parasitics in sign-off's
  extraction (run signoff-12); they are now escaped as the
  database escapes them.

The flag attempt (eco-flag)
---------------------------

A flag alone for a word that misses its last sample of exposure 9 was
written in a copy of the patched RTL: the count is written as 0 with each
word's last sample of exposure 9, only at ``din0`` of the sum memories, and a
word found at its first sample of exposure 0 with the previous block's tag
and a count other than 0, outside block 0 of a cadence, sets the entry's
dropped flag. Synthesized and compared as the ECO does, it adds 11 changed
inputs to the patch's 44 (the cosmic stage's dropped flag and the five count
bits of ``din0`` on both sum memories), 2 flip-flops and 32 copied cells.
With ideal clocks the accumulator's stage 3 went from +0.288 to -0.343 ns,
because synthesis shared the new tag compare with the operand select. The
eleven release 1.0 bench runs pass on it, and none makes the flag fire. It
leaves the co-add without the block, never marks the last block of a
cadence or a word that also misses its next first sample, and marks about
1 in 64 words with stale contents falsely. It is not taken (specification,
Known weaknesses). No layout, equivalence check or directed test of it was
run.

The final ECO (eco-7)
---------------------

``make eco-layout`` on the committed patch. The stages and what each
reported:

=============  ==============================================================
stage          result
=============  ==============================================================
edits          44 register inputs changed, 20 signals taken over by new
               registers, 342 gates copied, 56 flip-flops added, 4 removed;
               395 dead gates removed; 189 of 383 new loads moved to the
               nearest copy of a buffered net; 56 flip-flops threaded into
               chains, at most 127 um from their neighbours
placement      new cells placed with every start cell locked
route          1,155 nets routed again; setup -3.507 ns at ss, hold
               +0.093 ns at ff before repair (the flow's own extraction)
repair 1       413 cells added or resized on the ECO's nets (404 buffers
               for slew, 4 hold buffers); setup +0.346 ns, hold +0.137 ns
repair 2       on extracted wires: 220 cells, 16 size steps on weak copies;
               setup +0.345 ns at ss, +2.139 ns at ff; hold +0.561 ns at ss,
               +0.137 ns at ff
=============  ==============================================================

Sign-off's figures of the ECO's layout (run signoff-15) against release
1.0's (run signoff-9), in ns:

========================  ======================  ======================
figure                    release 1.0             release 1.1
========================  ======================  ======================
setup, func, ss/tt/ff     +0.524 +1.646 +2.128    +0.520 +1.644 +2.122
hold, func, ss/tt/ff      +0.498 +0.240 +0.137    +0.534 +0.256 +0.137
setup, shift, ss/tt/ff    +4.871 +6.227 +6.708    +4.861 +6.222 +6.705
hold, shift, ss/tt/ff     +0.595 +0.256 +0.137    +0.595 +0.256 +0.121
========================  ======================  ======================

The frozen check keeps ports, pins, pin order, outline, placement and clock
tree, with the removed cells and the new flip-flops listed as exceptions
(``signoff/spu_eco_frozen.toml``, written by ``make eco-frozen``). Against
the goals: 1,102 cells added (at most 1,194), 399 removed (at most 597), 0
resized, 0 moved (at most 0) and 3,246 nets rerouted (at most 3,980).

The clock report of the ECO's layout: ``core_clk`` insertion 3.398 ns at ss
and 1.281 ns at ff (3.397 and 1.267 ns on layout-16), skew 0.489 and
0.175 ns; every scheduled group within 108 ps of its offset at ss (105 ps
on layout-16; ``accumulator_capture``). Hold buffers are 1.04% of the
standard-cell area, as on layout-16. The repair added 4 hold buffers on
the ECO's nets. The shift mode's hold at ff fell from 0.137 to 0.121 ns, on
camera 3's write pointer into its synchroniser (both on the test clock in
shift mode), whose capturing leaf now also clocks new flip-flops (capture
clock 1.321 ns; ``make timing-classes``).

Not checked or not done: the ECO's repairs also put 85 antenna loads
(buffers whose gates serve as antenna area) on nets near the ports, which
the router's estimate flagged on their global routes; sign-off's antenna
check passes with them. The equivalence checker's job on the ECO's final
netlist ended inconclusive on four bits of the loader's multiplier, as the
same job on layout-16 does (tools/README.rst); sign-off's equivalence check
passes. Release 1.0's configuration was not run again on layout-16 in this
release; its layout was checked byte for byte against the checksums.

Sign-off runs
-------------

signoff-10 to signoff-13 ran on the ECO's layout while it was built (the
table of runs gives each); signoff-14 ran every group but the function
group on eco-7 and passed all 24; signoff-15 is ``make signoff`` with
``--record`` in the working build: SIGNOFF PASS, 30 checks, every own check
passed, 46 minutes. The release run is in runs/release.rst.
