Release 3.1
===========

Release 3.1 changes the testbench so that it tests both speed grades, and
signs off release 3.0's layout with it. The RTL, the constraints, the flow
and its settings are those of commit 466a9eb, and the release layout is
layout-31 rebuilt from the release commit: ``make signoff`` compares its
final DEF and date-free GDS with layout-31's checksums
(``flow/release-3.0.sha256``) before the sign-off command runs. This record
gives the runs that decided the release. The testbench description gives
the bench (sections Timing at both grades, Throughput test and the tests'
own sections), the interface specification the two outcomes that it now
states, and the design review's section Release 3.1 the review of the
bench's plan.

The bench's plan and its review
-------------------------------

Every timing that the bench sets is now derived from its core period. A
delay that belongs to the core, or to a camera clock that a test runs at a
multiple of the core period, is its value at 13.333 ns times
``core_period / 13.333``, so it has the same value at 13.333 ns and the same
number of core cycles at 10 ns. The frames that sample the enables follow
the 1,024-cycle clear at each grade, the walk tests scale their camera
clocks (60 ns at 10 ns) so that ``stream_walk`` holds a camera at both
grades, and every reset of the reset tests lasts its grade's own minimum.

A reviewer who had no part in the bench worked the plan through at both
grades from the documents alone and found T1 to T9, three of them serious
(design review, section Release 3.1): the round-robin part's four guide
passes outlasted its frame (T1), frames that sample the enables could end
in the window that the model cannot judge (T2), and the throughput figure
counted what the cameras offer, which proves only 990 pixels per 1,000
cycles (T3). Each was fixed before the record runs, T3 with a new
measurement of what the core takes.

Port traffic at 13.333 ns
-------------------------

Every run prints a digest of every port's value at every rising clock edge
after each test. The bench of release 3.0 with the digest added, built once
with one process for all tests and once with a process for each test, gave
the same digests (run bench-7), and those are the reference
(``tests/cases/bench_digests_75mhz.txt``). ``make check-bench-digests``
compares a bench check's runs with it, and every digest up to the first
test that the file lists as changed must still match. The comparison on
the 75 MHz record run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - traffic
     - why it changes
   * - ``workload``
     - the same
     -
   * - ``throughput,registers,stream_walk``
     - changes from the end of ``throughput``
     - the take of the core follows the flood, with its own frames and
       camera clocks; up to the flood's end (386.95 us) the traffic is
       release 3.0's
   * - ``accumulate``
     - the same
     -
   * - ``loader,cut_table_write,cadence_order``
     - changes from the end of ``cadence_order``
     - the round robin's first turn after a core reset is added
   * - ``markers,worst_walks``
     - the same
     -
   * - ``resets``
     - the same
     -
   * - ``block_ends,disable_at_cadence_end``
     - changes from the end of ``block_ends``
     - camera 1's exposure 8 ends one camera clock late, so that its FIFO
       overflows for every seed at both grades
   * - ``entries,walks``
     - changes from the end of ``walks``
     - the stall ends 300 core cycles before camera 1's frame-24 marker, so
       that the held stop's end clears both frame ends; host work starts
       300 core cycles after the marker, inside camera 0's walk; the enable
       waits for every camera's first one-pixel frame
   * - ``reset_transfer``
     - changes from the end of ``reset_transfer``
     - every reset lasts the grade's minimum, with a read as it ends
   * - ``reset_handshake,empty_entries``
     - changes from the end of ``reset_handshake``
     - the resets last the grade's minimum, and the host-reset sweep over a
       held done and the six resets together are added
   * - ``reset_length``
     - the same
     -
   * - ``guide_lost,overrun``
     - changes from the end of ``overrun``
     - the enable waits for every camera's first one-pixel frame; in
       release 3.0 cameras 0 and 2 started a frame early and never overran

Every check of release 3.0's bench stays. In release 3.0's ``walks`` the
host's write to entry 10 came before camera 0's walk began, so the entry
was not walked at all, and in ``overrun`` two cameras did not overrun, so
two of the changes restore what those tests were meant to test.

What the bench shows at 10 ns
-----------------------------

Each case that the release asks the bench to show was seen to fail on a
copy of the RTL that breaks it, at 10 ns and at 13.333 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - case
     - copy of the RTL
     - failing lines
   * - the flood overflows every FIFO and sets its flag
     - the ingest's cut notice never carries the overflow
     - ``camera N flooded its FIFO but FLAGS reads 00000000`` for each
       camera (run timing-3)
   * - the take measures what the core takes, 1,000 pixels per 1,000
       cycles
     - the matcher skips its pick in one cycle of 400, 200 or 16
     - figures 997, 992 to 997, and none; each run fails (run take-3)
   * - ``entries,walks`` checks the pending entries
     - a write to a pending entry is never refused; a cadence end clears
       the pending flags
     - ``register 02 reads 000000f0, model 000000f1`` at the first refused
       write (run timing-3)
   * - the matcher's hold of a walked camera is exercised
     - the hold removed (assertions out)
     - ``stamp packet of camera 0 entry 249 (6 words) word 1`` in
       ``throughput,registers,stream_walk``, 12 faults at 13.333 ns and 10
       at 10 ns (run nohold-2); release 3.0's runs passed on this copy at
       10 ns
   * - each camera reset of ``reset_length`` falls inside its walk
     - a camera reset drops the rest of its camera's walk
     - stamp packets of cameras 0, 1 and 3 (run resets-2); release 3.0's
       test saw camera 1 alone at 10 ns

A print of each walk's start and end placed every in-walk camera reset of
``reset_length`` 0.51 to 1.65 us after its walk's start and 0.67 to 1.86 us
before its end at 10 ns (run resets-2). ``stream_walk`` holds camera 0 for
35 cycles at 13.333 ns and 30 at 10 ns (run walks-3).

The held stop's end
-------------------

The interface specification now states the design's outcome (section
Enables). The stamp framer is busy with a cadence until its pass over the
table has reached entry 255, three cycles an entry after the trailer of the
last packet, and a held stop ends when the stopped block has then been
walked. The model bounds that time from the ports on both sides and
reports a frame end that falls between the bounds. No RTL changed. Copies
whose stop is never held, or ends only after the stop's own packets, fail
``walks`` at both grades (runs notheld-1 and late-1).

Resets at each grade's minimum
------------------------------

Every reset of ``reset_transfer``, ``reset_handshake`` and ``reset_length``
lasts its grade's minimum: 26.667 ns at 75 MHz, and at 100 MHz 20.0 ns for
a camera, 10 ns for the host and 26.667 ns for the core, each followed by
an access in its first cycle. A new sweep cuts a read by a host reset of
the minimum in every host cycle, at two offsets and, at 75 MHz, at both
alignments of the two clocks, and raises a read of another register as the
reset ends. It fails on a copy whose host side keeps its request through
the reset (run resets-3) and on one whose request crossing takes one core
cycle more than its bound (run resets-4). On the RTL, without wire delays,
the core drops done before the host side can sample it, so the sweep
cannot fail there.

Mutant 108
----------

The sign-off draw is release 2.1's. Mutant 108 grants the camera granted
last again whenever its FIFO offers a word. The round-robin part of
``cadence_order`` starts from a core reset, after which the interface
specification now states camera 1's first turn, and requires the guide
packets of two shared frame ends from cameras 1 2 3 0. The mutant gives
3 0 1 2 2 3 0 1 and fails at both grades (run order-1).

Before and after
----------------

Release 3.0's bench (runs bench-5 and bench-7 at the sign-off seeds, bench-6
at 12 more seeds) against release 3.1's (runs bench-8, bench-9 and the
record runs):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - run
     - 3.0, 13.333 ns
     - 3.1, 13.333 ns
     - 3.0, 10 ns
     - 3.1, 10 ns
   * - ``throughput,registers,stream_walk``
     - pass; figure 1000 (offered)
     - pass; 1000 (taken)
     - fails: the flood fills no FIFO; 750 (offered)
     - pass; 1000 (taken)
   * - ``block_ends,disable_at_cadence_end``
     - pass
     - pass
     - pass, but camera 1 overflows for 6 of 12 other seeds only
     - pass, every seed
   * - ``entries,walks``
     - pass
     - pass
     - fails: camera 0 starts a frame early; 2 of 12 other seeds fail on
       the held stop
     - pass, every seed
   * - the other nine runs
     - pass
     - pass
     - pass
     - pass
   * - gatesim (both netlists)
     - 24 of 24
     - 24 of 24
     - 20 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.514%, 98.344%
     - 99.514%, 98.344%
     - not judged
     - 99.514%, 98.179%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 18 of 20
     - not judged
     - 27 of 30, 18 of 20
   * - the twelve runs' time in the bench check
     - 84.3 s (signoff-26)
     - 79.5 s (signoff-29)
     - 105.6 s (signoff-25)
     - 91.6 s (signoff-28)

Under both configurations the mutants that survive are 6, 10, 17 (over all
modules) and 101, 106 (control), each with its reason in the
specification's section Known weaknesses. Mutant 109 was proved
equivalent in both runs, where release 3.0's loaded record run left it
undecided. At 10 ns the branch ``cadence_blocks == 0`` of the matcher is not
reached, where it is at 13.333 ns.

Record runs
-----------

``make signoff SIGNOFF_ARGS=--record`` on commit 181c9ab first ran both
configurations side by side, as release 3.0 had. With the bench's builds
now short their heavy checks overlapped, and the 75 MHz run (signoff-27)
was killed by the kernel for memory after 16 of its checks had passed::

  Out of memory: Killed process 28772 (python3) total-vm:17681108kB, anon-rss:12173988kB

The 100 MHz run went on alone and passed (signoff-28, SIGNOFF PASS, 29
checks, 37 minutes), and the 75 MHz run was then made alone (signoff-29,
SIGNOFF PASS, 29 checks, 35 minutes). ``make signoff`` now runs the two
grades one after the other. Both runs passed the comparison of the
final netlist with the RTL (7 of 7 items, 13,781 of 13,786 registers'
next states proved and the other five on 64 random runs),
and signoff-29's bench runs gave the digests of the table above
(``make check-bench-digests``). Every own check of that ``make signoff``
passed apart from those that read the killed run's folder (run own-32).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit a7aab29,
with an empty HOME and the record of signoff-28 and signoff-29 in
runs/signoff.csv, rebuilt the layout from synthesis and found it equal to
layout-31::

  PASS def: fad283a8d301d80dd0c0c1dde06c0aed747c0caf011b2f56f9af25a0ee63a11d
  PASS gds: 3b8951478bd9649f598a07f08f52fd0df398aca5d06d90c8388da3288f8c2620
  SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spu100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The runs took 35 minutes each (signoff-30 and signoff-31), one
after the other, and the record check compared 16 figures of each with the
record. Every own check of the run passed after both had ended (run
own-33):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - outcome
   * - release layout (``make check-release-layout``)
     - final DEF and date-free GDS equal to layout-31's checksums
   * - bench port digests at 13.333 ns
     - five runs the same, seven changed from the test that the digest
       file names
   * - pins, hold buffers, clock report
     - every pin where ``flow/pins.txt`` puts it; hold buffers 0.86%;
       core_clk insertion
       3.303 / 1.242 ns at ss / ff with the flow's extraction
   * - clock report on signoff-31's parasitics
     - insertion 3.422 / 1.309 ns, every group within 103 ps of offset 0
   * - reset unknowns, memory pins
     - no control output unknown 1,500 cycles after reset; 454 memory
       input pins on 8 macros, none fed by a flip-flop with a clear
   * - scan shift, clock gates
     - 8 chains, 3,514 shift cycles, 0 wrong; every register keeps its gate
   * - views and check-views at 10 and 13.333 ns
     - pass at the three corners
   * - FIFO reset proof
     - three properties proved at depth 32
   * - timing classes at both periods
     - every class positive; at 10 ns the least are the guide stream
       (0.485 ns), the stamp stream (0.497 ns) and the internal core_clk
       paths (0.572 ns) for setup, and 0.144 ns for hold

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - 75 MHz (signoff-30)
     - 100 MHz (signoff-31)
   * - setup, func, ss / tt / ff
     - +0.515 / +1.639 / +2.097 ns
     - +0.485 / +1.714 / +2.255 ns
   * - hold, func
     - +0.534 / +0.264 / +0.144 ns
     - +0.534 / +0.264 / +0.144 ns
   * - setup and hold, shift, ss
     - +5.104 and +0.574 ns
     - +5.104 and +0.574 ns
   * - throughput (the take)
     - 1,000 pixels per 1,000 cycles
     - 1,000 pixels per 1,000 cycles
   * - bench, gatesim
     - 12 of 12 (86.0 s), 24 of 24
     - 12 of 12 (89.4 s), 24 of 24
   * - coverage, lines and branches
     - 99.514%, 98.344%
     - 99.514%, 98.179%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - power, IR drop
     - 111.2 mW, 0.036% (0.644 mV)
     - 139.0 mW, 0.043% (0.768 mV)
   * - DRC, LVS
     - 0, clean
     - 0, clean

``make check-release-2.1`` still rebuilds release 2.1's layout-25 from its
commit with both checksums equal (run rebuild-4, 3 minutes 24 seconds).

Times
-----

The bench's builds took most of release 3.0's sign-off and CI time. The
simulator inlines every task into the process that calls it, and one
process ran every test, so the bench module became a single function of
about 203,000 lines that the C++ compiler took 46 minutes to build, once
for the bench and once for each of coverage, the mutants and the two
netlists. Each test now runs in a process of its own, and a build takes
73 s (run bench-7) with the same digests. No check or seed was dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - release 3.0
     - release 3.1
   * - CI, all 19 steps (21 in release 3.1)
     - 3,880 s (ci-6)
     - 1,007 s (ci-7, 19 steps); 749 s (ci-8, 21 steps)
   * - CI, the sources' checks (bench, mutants, coverage)
     - 3,515 s
     - 703 s (ci-7), 481 s (ci-8)
   * - CI, the bench at 10 ns and the FIFO proof, beside the sources
     - within the sources' time (ci-6)
     - 706 s (ci-7)
   * - CI, synthesis, placement, equivalence
     - not recorded
     - 13, 21, 26 s (ci-7)
   * - CI, early sign-off at 75 and 100 MHz
     - not recorded
     - 110 and 104 s (ci-7)
   * - CI, the own checks and their failing cases
     - not recorded
     - 28 s (ci-7)
   * - the twelve bench runs, processor time
     - 84.3 s and 105.6 s at 13.333 and 10 ns (signoff-26, signoff-25)
     - 79.5 s and 91.6 s (signoff-29, signoff-28); 83.6 s and 89.2 s
       alone (bench-8)
   * - a record run of one grade
     - 3.4 hours, both side by side (signoff-26)
     - 35 and 37 minutes, one after the other (signoff-29, signoff-28)

Each bench run's time is in the testbench description (section Tests).
The twelve runs still take about twice the sign-off command's aim of 40 s
at both grades, and nearly all of it is the simulation of the design and of
the bench's waits; no run was shortened below what its checks need.

The RTL comparison of signoff-26
--------------------------------

Signoff-26's rtl check compared 10,681 registers, where signoff-25 and
rtl-1 compared 13,786 on the same netlist (the exported netlists of the
three runs have the same checksum) and the same RTL files, read with the
same settings apart from the core period. Its model of the RTL came from a
different read: the check's folder held a third read of the RTL,
``read_slang-optimised``, which optimises the design before it is mapped
and so merges and recodes registers, and whose 3,094 registers on each side
then had no partner. The passing runs hold no such read. The timestamps of
the folder show the order::

  signoff-26 (75 MHz)   written read 10:31 to 10:34, optimised read 13:33 to 13:34, proof 13:53
  signoff-25 (100 MHz)  written read 11:22 to 11:24, proof 13:26, no optimised read
  rtl-1 (alone)         written read 13:55 to 13:57, proof 14:00, no optimised read

The check's next file came three hours after its written read had ended,
and it was the optimised read. Signoff-25 spent two hours at the same point,
where rtl-1 spent three minutes. The record runs of release 3.0 ran both
configurations at six jobs each beside the bench's builds, each of which
took 46 minutes of one core (runs bench-7 and ci-6), five for each
configuration (bench, coverage, mutants and two netlists), so the rtl check
was starved for hours, and in signoff-26 the command then went on with the
optimised read, whose registers do not pair with the netlist's, and reported
the mismatch as registers whose next states differ.

The cause in the project was that load. The bench now builds in 73 s (run
bench-7), and ``make signoff`` runs the two grades one after the other. In
release 3.1's record runs the check ran on the written read alone and
passed under both configurations (signoff-29: written read 18:23 to 18:24,
proof 18:44, 1,547 s in all; signoff-28: 1,832 s), and in the release run
(signoff-30 and signoff-31). The fall-back to another read, reported as differing registers
rather than as a time-out, is the command's, and no run of release 3.1 shows
it, so it stands in no pending row.
