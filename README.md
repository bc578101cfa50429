# SPU: camera science-processing partition

Release 3.2 is signed off at both speed grades, 75 MHz (`core_clk`
13.333 ns, configuration `signoff/spu.toml`) and 100 MHz (10.0 ns,
`signoff/spu100.toml`), on layout-33: layout-32 with the ECO stage's
insertion trim (section Status). It mends five faults of
release 3.1's RTL and one path that no timing run had timed, each with a
test that fails on release 3.1's RTL and passes on this one (section
Release 3.2 against release 3.1). No port, pin, register address or packet
format changed.

The SPU is the science-processing partition of a space-telescope data-handling
chip. Four CCD cameras feed it 16-bit pixels through dual-clock FIFOs. A window
matcher sends each pixel that falls in a stamp or guide window to an exposure
accumulator, which keeps the sum, minimum and maximum of every stamp pixel over a
block of ten exposures in SRAM. A cosmic-ray stage adds the sum less the minimum
and maximum of every stamp pixel into a 32-bit co-add at each block end, and the
framers send stamps at each cadence end and guide windows every frame as space
packets with CRC-16. It is built in sky130 (sky130_fd_sc_hd) at 75 and 100 MHz with
eight SRAM macros, and it is one flat level with the top module `spu`.

![release 3.2](doc/layout_routed.png)

The routed layout of release 3.2 (run layout-33; `make doc/layout_routed.png`
in the release run's build, run picture-1).
The six accumulator memories stand in two rows over the east of the core,
the stamp table turned in the west strip and the guide memory in the
north-west. The camera FIFOs sit in the south-west by the camera pins and
the window matcher north of them. The register file with its entry state
and the block-end walk fill the band between the memory rows, and the
cosmic stage spreads from the accumulator's capture registers to the co-add
column. `doc/layout.png` shows release 2.1's placed layout (run layout-23);
`doc/layout_eco.png` shows release 1.1, release 1.0's layout with each cell
of its ECO marked.

## Release 3.2 against release 3.1

| item | release 3.1 | release 3.2 |
|---|---|---|
| a frame end that the guide framer does not take, or a cadence end that the stamp framer skips | makes every started entry of the camera pending, so an entry written in the frame or cadence before is sent with data that it never saw | leaves the pending flags alone; such an entry is sent first for the next period that it sees whole (test `guide_pending`, `stamp_pending`) |
| the guide framer's time for a frame end | about 770 core cycles, a pass over all 256 entries; four cameras with one-row frames at the least blanking lose frames with the north stream always ready | 42 cycles without packets (33 behind another camera's), and at most 21 + 4 x words for each packet; the interface gives the host's limit on guide entries at each grade (test `short_frames`) |
| frame markers that meet a full FIFO | the second of two loses its cut notice, so the exposure count falls behind | each owes a cut notice and counts as a cut exposure (test `owed_notices`) |
| the read side's reset check in scan test | fails on a camera reset between two test clock edges | qualified by `scan_mode` (test `scan_reset`) |
| the camera reset into the FIFO's read side | an asynchronous clear from a `core_clk` register, whose path into the matcher no run timed: -1.615 ns at 10 ns on layout-31 with the clear arcs timed | a synchronous clear, an ordinary timed path (+1.143 ns at 10 ns on layout-32's extraction); `make check-reset-paths` fails on release 3.1's netlists |
| cells synthesized | 55,809 | 57,344 (the search's filter and group select) |
| the FIFO reset proof | the asynchronous camera reset on the read side | the core reset asynchronous, the camera reset as the clear; four failing FIFOs |
| the bench | twelve runs, 80 to 92 s | the same twelve runs with five more tests, 132 s at 13.333 ns and 153 s at 10 ns (runs signoff-39, signoff-40) |

The interface specification gives the rules (sections Started entries,
Stamp packets, Guide packets, Frame checks, Resets), the integration notes
what the chip top takes from release 3.2, and `runs/release-3.2.rst` the
runs that decided it.

## Release 3.1 against release 3.0

No port, pin, register, packet format, RTL, constraint or layout changed.
The interface specification now states two outcomes that release 3.0
already had (sections Enables and Shared resources). What changed:

| item | release 3.0 | release 3.1 |
|---|---|---|
| the bench at 10 ns | two of twelve runs fail on stimulus timed for 13.333 ns; no walk holds a camera; two in-walk camera resets land after their walks | every run passes with the sign-off seeds and 12 others, on the RTL and both netlists; `stream_walk` holds a camera at both grades; every in-walk reset falls inside its walk |
| throughput figure | the pixels the cameras offer (750 per 1,000 cycles at 10 ns) | the take of the core, timed at the ports: 1,000 at both grades; copies that lose a cycle in 200 or 400 read 995 and 997 and fail |
| reset tests | 26.667 ns at both grades, no access in flight over a host reset | each grade's own minimum (at 100 MHz 20.0 ns for a camera, 10 ns for the host), a host-reset sweep over a held done (design review G4), all six resets together over the handshake |
| a stop held behind the previous cadence | ends "once that cadence has been sent"; model and design differed by about 700 cycles | ends when the stamp framer has passed entry 255 and the stopped block is walked; the model judges frame ends against bounds seen at the ports |
| round robin after a core reset | unstated | camera 1 has the first turn; mutant 108 is caught |
| port traffic at 13.333 ns | | compared with release 3.0's by a digest of every port in every cycle (`make check-bench-digests`): five runs the same, seven changed from a named test on, each with its reason |
| bench build | about 46 minutes of one core for each build of the bench | 73 s, each test in a process of its own |
| `make signoff` | both grades side by side | one after the other (side by side they ran out of memory) |
| CI | 3,880 s (ci-6) | 749 s for 21 steps (ci-8) |

## Release 3.0 against release 2.1

No port, pin position, pin order, register address, packet format or RTL
changed. What changed:

| item | release 2.1 | release 3.0 |
|---|---|---|
| speed grades | 75 MHz | 75 MHz and 100 MHz on one layout, each with its own sign-off configuration and functional SDC view |
| synthesis and layout | built to 13.333 ns | built to 10 ns; 55,809 synthesized cells against 54,512 |
| worst paths at 10 ns | release 2.1's netlist fails 2,517 endpoints by up to 2.175 ns (guide framer, stamp framer, matcher, register file) and stage 2 of the accumulator by 1.168 ns (run classes-7) | every class met (run classes-10): the add and the framers' paths as synthesis maps them for 10 ns |
| skew schedule | every offset 0 | every offset 0; an early stamp table was tried (layout-27) and not taken, since its clock pins broke the slew limit |
| east port (`stamp_*`) | 8.7 ns each way | 65% of the core period: 8.7 ns at 75 MHz, 6.5 ns at 100 MHz |
| `scan_out` in func | 10 ns | 10 ns at 75 MHz, 6.5 ns at 100 MHz |
| `scan_in` in func | setup timed against its 10 ns shift budget | setup untimed at its cause (`scan_en` deselects its only reader), hold timed |
| resets and crossings | bounded at 13.333 ns | bounded at one core period; every reset still at least 26.7 ns long |
| scan stitching | no chain ends on a synchroniser's first stage | nor leaves a clock domain from one |
| clock report | on the flow's extraction | also on sign-off's parasitics, where insertion is held to 3.5 ns |

The specification gives the budgets of both grades (section Speed grades),
the design review record the review of the grade's plan (section Release
3.0), and the integration notes what the chip top takes from each grade.

## Release 2.1 against release 2.0

No port, pin position, pin order, register address or packet format
changed. What the host and the chip's neighbours see:

| item | release 2.0 | release 2.1 |
|---|---|---|
| writing a table entry | the write to word 0 arms it with its enable bit | the write to word 0 stops it, the write to word 1 arms it from both words; a host that changes word 0 writes word 1 after it |
| a write to word 1 | acknowledged like any write | acknowledged a few core cycles later, after word 0 is read back |
| an enabled stamp of height or width 0, or of more than 1,024 words | starts; costs the walk two table reads, or walks up to a million cycles | never starts, no packet |
| a table write cut by a core reset | made again at entry 0's word 0, which it can arm | made again at entry 0's word 0, which it stops |
| the worst legal layouts of stamps | a walk with empty stamps cut the next frame with the FIFO overflow flag | every walk ends in time; the first pixels wait in a FIFO of 32 words |
| a camera stopped while its last cadence is still sent, then enabled again | held behind its walk, so the first frame after the enable could be cut | not held; the frame after the enable is processed |
| a camera or core reset during a walk | drops up to 16 waiting pixels | drops up to 32 |
| `stamp_valid` and `scan_out[0]`, which also feed logic inside | driven by that logic's flip-flop, so their load reached the setup of `stamp_ready` | driven by a buffer of their own (integration notes, section Hand-off views) |

The interface specification gives the full rules (sections Started
entries, Accumulation, Stamp packets, Resets) and the integration notes what
the chip top must take from 2.1.

## Release 2.0 against release 1.1

No port, pin position, pin order, register address or packet format
changed. What the host and the chip's neighbours see:

| item | release 1.1 | release 2.0 |
|---|---|---|
| a stamp word that misses its last sample of exposure 9 (cut, stopped or short frame, window overflow, camera disabled) | its block is lost, with no flag but overflow | its block's samples reach the co-add; the packet's dropped flag is set |
| a stamp word with no sample in a block | nothing | dropped flag |
| camera disabled in the frame that ends its cadence | packets wait until the next enable, then carry the next cadence's number | packets sent at once with the cadence's own number |
| camera disabled within a cadence | the cadence is not sent | the cadence ends there and is sent, flagged dropped |
| `CONTROL[0]` cleared | no stamp packet starts; entries can stay pending | cadences that have ended are sent whatever the enables |
| after a core reset | cameras may start at the next frame marker | the block clears the 1,024 sum words first (1,024 core cycles) |
| a walked camera's next frame | | held in the FIFO until its block's words are ended; a walk beyond the blanking in the worst layouts cuts the frame with the FIFO overflow flag |

The interface specification gives the full rules (sections Enables,
Accumulation, Stamp packets, Resets) and the integration notes what the chip
top must take from 2.0.

## Targets and results

Release 3.2's figures are those of its release run on layout-33, `make signoff
SIGNOFF_ARGS=--release` on a clean clone of commit 9cc1396 (signoff-39 for the
75 MHz grade, signoff-40 for the 100 MHz grade, the project's own checks own-36
and the clock report on signoff-40's parasitics clocks-6), with the FIFO
proof's failing cases from CI on the same commit (ci-11).
Release 3.1's figures are those of its record runs on layout-31 rebuilt
from commit 181c9ab (signoff-29 for the 75 MHz grade and signoff-28 for the
100 MHz grade), of its release run (`make signoff SIGNOFF_ARGS=--release` on a clean clone
of commit a7aab29: signoff-30 and signoff-31), and of the project's own
checks of the release run (run own-33, with the clock report on
signoff-31's parasitics), which equal those of the record runs (own-32). Release 3.0's figures are those of its record runs on
layout-31 (commit 466a9eb), signoff-26 for the 75 MHz grade and signoff-25
for the 100 MHz grade, and of the project's own checks of that layout (run
own-31, and clocks-1 on the record runs' parasitics); its hold slack in func
at ss was given as +0.574 ns, which is the shift figure, and is +0.534 ns. Release 2.1's figures are those of its release run
signoff-22 (`make signoff SIGNOFF_ARGS=--release` on a clean clone of commit
70cd9b4, layout-25) and of the project's own checks in that run, after the
record run signoff-21 on layout-23. Release 2.0's figures are those of
commit 04d7251 (layout-22, signoff-18 and signoff-19). Release 1.1's figures
are those of commit d4f06f0 (runs eco-7, signoff-15, signoff-16), and
release 1.0's those of commit 2302d3d (layout-16, signoff-9). Slacks are
estimates where they touch the memories.

| target | specification | release 3.2, 75 MHz | release 3.2, 100 MHz | run | release 3.1, 75 MHz | release 3.1, 100 MHz | run | release 3.0, 75 MHz | release 3.0, 100 MHz | release 2.1 | release 2.0 | release 1.1 | release 1.0 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks with the release bars, every recorded figure as in runs/signoff.csv | SIGNOFF PASS, 30 checks with the release bars, every recorded figure as in runs/signoff.csv | signoff-39, signoff-40 | SIGNOFF PASS, 30 checks with the release bars, the record within tolerance | SIGNOFF PASS, 30 checks with the release bars, the record within tolerance | signoff-30, signoff-31, signoff-29, signoff-28 | SIGNOFF FAIL in the record run on the rtl check alone, whose register pairing left 3,094 registers unpaired; 28 checks passed, and the rtl check alone then passed 7 of 7 on the same layout (rtl-1) | SIGNOFF FAIL before the pending rows were read; 24 checks passed, and bench, gatesim, coverage, mutants and the throughput goal miss only on the locked bench's 75 MHz stimulus (listed) | SIGNOFF PASS, 30 checks (`--release`, record within tolerance), every own check passed | SIGNOFF PASS, 30 checks (`--release`, record within tolerance) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks |
| throughput | one pixel per core cycle (1,000 per 1,000 cycles) | 1,000: the take of the core, timed at the ports | 1,000: the take of the core, timed at the ports | signoff-39, signoff-40 | 1,000: the take of the core, timed at the ports | 1,000: the take of the core, timed at the ports | signoff-29, signoff-28, take-3 | 1,000 | 750: the bench's cameras offer no more at 10 ns (listed) | 1,000 | 1,000 | 1,000 | 1,000 |
| size | about 54,500 cells planned (specification, section Size; the signed-off limit is 44,000, with synthesis allowed up to 66,000) | 57,336 cells synthesized beside the eight memories (56,301 logic cells) | the same | signoff-39, signoff-40 | 55,801 cells synthesized (54,780 logic cells), the layout of release 3.0 | the same | layout-31 | 55,801 cells synthesized (54,780 logic cells) | the same | 54,512 cells synthesized (53,597 logic cells) | 49,232 cells, buffers and ties aside (50,075 synthesized) | 43,727 | 43,604 |
| testbench | every run passes, from a random start | 12 of 12 runs (132 s together); gatesim 24 of 24 on both netlists | 12 of 12 runs (153 s together); gatesim 24 of 24 on both netlists | signoff-39, signoff-40 | 12 of 12 runs (79 s together); gatesim 24 of 24 on both netlists; 12 more seeds pass on the RTL and both netlists | 12 of 12 runs (92 s together); gatesim 24 of 24 on both netlists; 12 more seeds pass on the RTL and both netlists | signoff-29, signoff-28, bench-9 | 12 of 12 runs (101 s together); gatesim 24 of 24 on both netlists | 10 of 12 runs (two listed); gatesim 20 of 24, the same two runs | 12 of 12 runs, each from a random start (94 s together); gatesim 24 of 24 on both netlists | 12 of 12 runs, each from a random start; gatesim 24 of 24 on both netlists | 12 of 12, gatesim 24 of 24 | 11 of 11, gatesim 22 of 22 |
| coverage | 90% of lines and branches | 99.52% of lines, 98.54% of branches | 99.52% of lines, 98.38% of branches | signoff-39, signoff-40 | 99.51% of lines, 98.34% of branches | 99.51% of lines, 98.18% of branches | signoff-29, signoff-28 | 99.51% of lines, 98.34% of branches | not judged: two bench runs fail (listed) | 99.51% of lines, 98.34% of branches | 99.51% of lines, 98.15% of branches | 99.42% / 97.67% | 99.4% / 97.4% |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 in control (the draw on release 3.2's RTL; survivors 6, 10, 102 and 106 in the specification, section Known weaknesses) | 28 of 30, 18 of 20 in control | signoff-39, signoff-40 | 27 of 30, 18 of 20 in control (release 2.1's draw; mutant 108 now caught, survivors in the specification, section Known weaknesses) | 27 of 30, 18 of 20 in control | signoff-29, signoff-28 | 27 of 30, 16 of 20 in control (the same draw as release 2.1; survivors in the specification, section Known weaknesses) | not judged: two bench runs fail (listed) | 27 of 30, 16 of 20 in control (new draw; survivors in the specification, section Known weaknesses) | 26 of 30, 18 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| equivalence | final netlist equal to the synthesized netlist and the RTL | final netlist against the synthesized netlist and the RTL, scan_en at 0: proved but for 5 of 42,094 compare points, the loader's multiplier, which rest on 64 random runs of 20,000 cycles with no difference | the same | signoff-39, signoff-40 | proved (final netlist against the synthesized netlist and the RTL, scan_en at 0) | proved | signoff-29, signoff-28 | proved (final netlist against the synthesized netlist and the RTL, scan_en at 0) | proved | proved (4 compare points of the loader's multiplier rest on 20,000 random cycles) | proved (4 compare points of the loader's multiplier rest on 20,000 random cycles) | proved | proved |
| setup, func | no negative slack at any corner | +0.858 / +1.815 / +2.201 ns at ss / tt / ff | +0.670 / +1.827 / +2.281 ns at ss / tt / ff | signoff-39, signoff-40 | +0.515 / +1.639 / +2.097 ns at ss / tt / ff | +0.485 / +1.714 / +2.255 ns at ss / tt / ff | signoff-29, signoff-28 | +0.515 / +1.639 / +2.097 ns at ss / tt / ff | +0.485 / +1.714 / +2.255 ns at ss / tt / ff | +0.798 / +1.730 / +2.126 ns at ss / tt / ff | +0.459 / +1.749 / +2.171 ns at ss / tt / ff | +0.520 / +1.644 / +2.122 ns | +0.524 / +1.646 / +2.128 ns |
| hold, func | no negative slack at any corner | +0.550 / +0.273 / +0.144 ns | +0.550 / +0.273 / +0.144 ns | signoff-39, signoff-40 | +0.534 / +0.264 / +0.144 ns | +0.534 / +0.264 / +0.144 ns | signoff-29, signoff-28 | +0.534 / +0.264 / +0.144 ns | +0.534 / +0.264 / +0.144 ns | +0.551 / +0.269 / +0.146 ns at ss / tt / ff | +0.527 / +0.262 / +0.138 ns at ss / tt / ff | +0.534 / +0.256 / +0.137 ns | +0.498 / +0.240 / +0.137 ns |
| setup, shift | no negative slack at any corner | +5.334 / +6.446 / +6.876 ns | +5.334 / +6.446 / +6.876 ns | signoff-39, signoff-40 | +5.104 / +6.369 / +6.825 ns | +5.104 / +6.369 / +6.825 ns | signoff-29, signoff-28 | +5.104 / +6.369 / +6.825 ns | +5.104 / +6.369 / +6.825 ns | +5.060 / +6.306 / +6.754 ns | +5.084 / +6.337 / +6.784 ns | +4.861 / +6.222 / +6.705 ns | +4.871 / +6.227 / +6.708 ns |
| hold, shift | no negative slack at any corner | +0.571 / +0.273 / +0.144 ns | +0.571 / +0.273 / +0.144 ns | signoff-39, signoff-40 | +0.574 / +0.263 / +0.144 ns | +0.574 / +0.263 / +0.144 ns | signoff-29, signoff-28 | +0.574 / +0.263 / +0.144 ns | +0.574 / +0.263 / +0.144 ns | +0.570 / +0.265 / +0.139 ns | +0.597 / +0.268 / +0.138 ns | +0.595 / +0.256 / +0.121 ns | +0.595 / +0.256 / +0.137 ns |
| insertion delay | at most 3.5 ns, with the tree held to 3.3 ns for late offsets | core_clk and test_clk 3.465 ns at ss, 1.373 and 1.389 ns at ff on sign-off's parasitics; core_clk 3.330 ns and test_clk 3.337 ns at ss with the flow's extraction, 30 and 37 ps over the 3.3 ns aim | as at 75 MHz | clocks-6, own-36 | core_clk 3.422 ns at ss, 1.309 ns at ff on sign-off's parasitics, as in release 3.0 | as at 75 MHz | own-33 | core_clk 3.422 ns at ss, 1.309 ns at ff on sign-off's parasitics (3.303 / 1.242 ns on the flow's); the same tree at both grades | as at 75 MHz | core_clk 3.280 ns at ss, 1.255 ns at ff (20 ps under the 3.3 ns aim) | core_clk 3.323 ns at ss, 1.252 ns at ff (23 ps over this release's 3.3 ns aim; 3.186 to 3.247 ns on the four layouts before) | 3.398 / 1.281 ns | 3.397 / 1.267 ns |
| skew per domain, outside the groups | at most 0.6 ns | core_clk 0.290 / 0.180 ns; test_clk 0.389 / 0.217 ns; camera and host trees at most 0.260 ns at ss | as at 75 MHz | clocks-6 | core_clk 0.426 / 0.150 ns; test_clk 0.484 / 0.205 ns; camera and host trees at most 0.188 ns at ss | as at 75 MHz | own-33 | core_clk 0.426 / 0.150 ns; test_clk 0.484 / 0.205 ns; camera and host trees at most 0.188 ns at ss | as at 75 MHz | core_clk 0.414 / 0.131 ns; test_clk 0.414 / 0.182 ns; camera and host trees at most 0.190 ns at ss | core_clk 0.360 / 0.161 ns; test_clk 0.383 / 0.175 ns; camera and host trees at most 0.215 ns at ss | 0.489 / 0.175 ns | 0.489 / 0.163 ns |
| scheduled groups | within 150 ps of their offsets at ss | every group within 113 ps (all offsets 0) | as at 75 MHz | clocks-6 | every group within 103 ps (all offsets 0) | as at 75 MHz | own-33 | every group within 103 ps (all offsets 0, reasons in the specification) | as at 75 MHz | every group within 115 ps (all offsets 0, reasons in the specification) | every group within 110 ps (all offsets 0, reasons in the specification) | within 108 ps | within 105 ps |
| hold buffers | under 8% of standard-cell area | 0.81% | as at 75 MHz | own-36 | 0.86% | as at 75 MHz | own-33 | 0.86% | as at 75 MHz | 0.47% | 0.80% | 1.04% | 1.04% |
| scan | eight chains, each shifting | 8 chains of 1,726 to 1,732 flip-flops shift a stream end to end, 3,528 cycles, 0 wrong | as at 75 MHz | own-36 | 8 chains of 1,720 to 1,725 flip-flops shift a stream end to end, 3,514 cycles, 0 wrong | as at 75 MHz | own-33 | 8 chains of 1,720 to 1,725 flip-flops shift a stream end to end, 3,514 cycles, 0 wrong | as at 75 MHz | 8 chains of 1,720 to 1,725 flip-flops shift a stream end to end, 3,514 cycles, 0 wrong | 8 chains of 1,516 to 1,519 flip-flops shift a stream end to end, 3,102 cycles, 0 wrong | 8 chains of 1,446 to 1,476 | 8 chains of 1,449 to 1,450 |
| static IR drop | at most 3% per rail | 0.036% (0.644 mV) at 109.06 mW | 0.043% (0.768 mV) at 136.08 mW | signoff-39, signoff-40 | 0.036% (0.644 mV) at 111.2 mW | 0.043% (0.768 mV) at 139.0 mW | signoff-29, signoff-28 | 0.036% (0.644 mV) at 111.2 mW, fed over every met5 strap | 0.043% (0.768 mV) at 139.0 mW | 0.036% (0.644 mV) at 107.9 mW, fed over every met5 strap | 0.036% (0.644 mV) at 105.9 mW, fed over every met5 strap | 0.036% at 105.1 mW | 0.036% at 104.8 mW |
| DRC and LVS | clean | DRC 0 violations, LVS clean | DRC 0 violations, LVS clean | signoff-39, signoff-40 | DRC 0 violations, LVS clean | DRC 0 violations, LVS clean | signoff-29, signoff-28 | DRC 0 violations, LVS clean | DRC 0 violations, LVS clean | DRC 0 violations, LVS clean | DRC 0 violations, LVS clean | 0, clean | 0, clean |
| hand-off views | read back as the top will read them | all 257 pins agree; every Liberty port arc within 6.1 ps of flat timing at the three corners, read back at both periods | as at 75 MHz | own-36 | all 257 pins agree; every Liberty port arc within 4.8 ps of flat timing at the three corners, read back at both periods | as at 75 MHz | own-33 | all 257 pins agree; every Liberty port arc within 4.8 ps of flat timing at the three corners, read back at both periods; the functional SDC of each grade | as at 75 MHz | all 257 pins agree with the DEF and netlists; every Liberty port arc within 5.9 ps of flat timing (limit 20 ps) at the three corners | all 257 pins agree with the DEF and netlists; every Liberty port arc within 5.0 ps of flat timing (limit 20 ps) at the three corners | 257 pins, arcs within 5.4 ps | 257 pins, arcs within 5.4 ps |
| FIFO reset proof | proved | four tasks proved; the four failing cases fail | as at 75 MHz | own-36, ci-11 | three properties proved at depth 32; both failing cases fail | as at 75 MHz | own-33, ci-8 | three properties proved at depth 32; both failing cases fail | as at 75 MHz | three properties proved at depth 32; both failing cases fail | three properties proved at depth 16; both failing cases fail | proved |  |

Figures marked as estimates rest on the memories' typical timing view,
scaled to each corner by factors from the kit's standard cells
(specification, section Memories). The clock figures come from the
project's clock report, from release 3.0 on with the sign-off run's parasitics
(`make clock-report-signoff`) and before it with parasitics extracted by the
kit's rules (`make clock-report`), and the slacks from the sign-off command.
The worst paths of each class are in the specification, sections Budgets at
100 MHz (runs classes-16 and classes-17) and Schedule (runs classes-5 and
signoff-22).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, its clocking, floorplan, budgets and known weaknesses |
| [doc/interface.rst](doc/interface.rst) | ports, registers, table entries, packets, resets and shared resources |
| [doc/integration.rst](doc/integration.rst) | what the chip's top needs to know |
| [doc/design_review.rst](doc/design_review.rst) | the review cases and the test or run that covers each |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building

The project needs the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros`
in `$PDK_ROOT`, Verilator, Python 3, KLayout and OpenROAD for pictures, SymbiYosys
for the FIFO proof, the tools named in [tools/README.rst](tools/README.rst), and
the sign-off command `signoff`, which judges every result and is configured in
`signoff/spu.toml` for the 75 MHz grade and `signoff/spu100.toml` for the
100 MHz grade (their locked limits are `signoff/spu.limits.toml` and
`signoff/spu100.limits.toml`; the 100 MHz grade's design file is
`designs/spu100.json`). Only its verdict SIGNOFF PASS signs the block off; a
miss that is not fixed stands in `signoff/pending` with its reason.

| command | what it does |
|---|---|
| `make ci` | the test command: runs `.ci/run`, which checks the sources (bench, mutants and coverage) with the sign-off command, compares the bench's port digests at 13.333 ns with the reference, runs the bench at 10 ns, the FIFO reset proof and its failing cases, synthesizes, checks the synthesized netlist's reset paths and the clock uncertainty at the memories' clock pins, each with its failing case, places through global and detailed placement, proves the placed netlist equal to the RTL, runs the early sign-off of both grades on the placed layout and the project's own floorplan, reset, memory-pin and scan shift checks, each with its failing case |
| `make bench` | the testbench runs on the RTL, judged by the sign-off command |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make equivalence-layout` | the placed netlist against the RTL |
| `make early`, `make early-100` | the sign-off command's constraint and tap checks on the placed layout, at 75 and at 100 MHz |
| `make bench-100` | the testbench runs at 10 ns, judged by the sign-off command |
| `make check-bench-digests` | compares the port digests of a bench check's runs at 13.333 ns (`BENCH_LOGS`, default the sources' check of CI) with release 3.2's, `tests/cases/bench_digests_75mhz.txt` |
| `make check-release-layout` | compares the final DEF and the date-free GDS of the build with layout-33's checksums, `flow/release-3.2.sha256` |
| `make layout` | clock trees, routing, ECO, fill, the final DEF and GDS, the clock report and the hold-buffer share |
| `make signoff` | the release from a clean checkout: the layout from synthesis and its checksums, the sign-off command at 75 MHz and then at 100 MHz, the bench's port digests and every own check below (`SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` runs the release bars) |
| `make fifo-proof`, `make fifo-proof-negative` | the formal proof of the camera FIFO's resets, and its four failing cases |
| `make check-reset-paths`, `make check-reset-paths-negative` | no register that changes at a clock edge reaches an asynchronous clear or preset of its own clock domain, except through a reset synchroniser, in the synthesized and final netlists; and the check's failing case |
| `make check-uncertainty`, `make check-uncertainty-negative` | every setup check at a memory's clock pin carries the 0.4 ns setup uncertainty and every hold check there at least 0.05 ns, in both modes, on the synthesized netlist; these are the only pins with an uncertainty of their own, which sign-off's constraint check does not read (specification, section Known weaknesses); and the check's failing case on each mode's constraints without the pins' setup uncertainty |
| `make reset-x` | the four-state reset check: no control output unknown after reset |
| `make check-memory-pins` | every macro pin traced back to a flip-flop without an asynchronous clear |
| `make scan-shift` | the scan shift check: traces the eight chains of the final netlist and shifts a stream through each in the simulator |
| `make check-clock-gates` | every register of the final layout keeps the clock gate (or none) that it had when placed |
| `make clock-report`, `make hold-share` | the project's clock and hold-buffer measurements of the final layout |
| `make clock-report-signoff` | the clock report on the parasitics of the sign-off run |
| `make views` | the hand-off views: GDS, DEF, LEF, netlists, Liberty and SPEF per corner, the functional SDC of each grade, the shift SDC and the skew schedule (integration notes, section Hand-off views) |
| `make check-views` | reads the LEF and each corner's Liberty back with the block as a black box and compares them with the final DEF, the netlists and flat timing (`CHECK_PERIOD_NS=13.333` for the 75 MHz grade) |
| `make timing-classes` | the worst setup and hold endpoints of each class of path, their failing endpoints by class and unit, and the slacks of each memory's paths (`TIMING_CLASSES_PERIOD_NS=13.333` for the 75 MHz grade) |
| `make check-floorplan` | the outline, starting utilisation, macro, pin and chain rules of the placed layout |
| `make doc/layout.png`, `make doc/layout_routed.png` | the layout pictures |
| `make release-1.1-picture RELEASE_1_1_BUILD=...` | release 1.1's picture from a build of its commit |

`build/` is made afresh by every build; a stage is redone when the content of
its inputs changes.

## Earlier releases

Release 3.2's layout is layout-33: `make signoff` and
`make check-release-layout` compare the build with its checksums
(`flow/release-3.2.sha256`). Releases 3.0 and 3.1 share layout-31, and
releases 1.0, 1.1, 2.0, 2.1 and 3.1 are built from their commits, each in a
worktree of this repository with an empty build folder of its own. The
flow, its ECO stage and the settings that built them stay in the tree and
build release 3.2; what an earlier release needed beyond them runs at its
own commit:

    make check-release-3.1      # releases 3.0 and 3.1 (a7aab29): layout-31 from synthesis, against its checksums
    make check-release-2.1      # release 2.1 (70cd9b4): layout-25 from synthesis, against its checksums
    make check-release-2.0      # release 2.0 (04d7251): layout-22 from synthesis, against its checksums
    make check-release-1.0      # release 1.0: layout-16, by release 1.1's own target at d4f06f0

    git worktree add ../spu-3.1 a7aab29 && make -C ../spu-3.1 signoff   # releases 3.0 and 3.1 and their sign-off
    git worktree add ../spu-2.1 70cd9b4 && make -C ../spu-2.1 signoff   # release 2.1 and its sign-off
    git worktree add ../spu-2.0 04d7251 && make -C ../spu-2.0 signoff   # release 2.0 and its sign-off
    git worktree add ../spu-1.1 d4f06f0 && make -C ../spu-1.1 signoff   # release 1.1: layout-16, the ECO and their sign-off

`make check-release-3.1` makes the worktree under `build/release-3.1`, runs
`make finish` there and compares the final DEF and the date-free GDS with
`flow/release-3.0.sha256`; it rebuilt layout-31 in 5 minutes 10 seconds
with both equal (run rebuild-5). `make check-release-2.1` makes the worktree under `build/release-2.1`, runs
`make finish` there and compares the final DEF and the date-free GDS with
`flow/release-2.1.sha256`, the checksums of the release run signoff-22's
layout; it rebuilt layout-25 in 4 minutes 49 seconds with both equal (run
rebuild-3). `make check-release-2.0` makes the worktree under `build/release-2.0`, runs
`make finish` there and compares the final DEF and the date-free GDS with
`flow/release-2.0.sha256` (`flow/layout_digest.py`); it rebuilt layout-22 in
4 minutes 52 seconds with both equal (run rebuild-2), and
`make check-release-2.0-negative` fails on a DEF with one cell moved.
Release 1.0's RTL is that of commit b8b541e, and its release commit is
2302d3d; at d4f06f0 its RTL, flow and layout are unchanged, and release
1.1's RTL changes are the patch in `eco/` of that commit. Its
`make check-release-1.0` rebuilt layout-16 in 3.5 minutes with release
1.0's checksums equal (run rebuild-1). `make release-1.1-picture` with that
worktree's build folder draws `doc/layout_eco.png`.

## Status

Release 3.2's layout is layout-33 (`flow/release-3.2.sha256`): layout-32
with the ECO stage's insertion trim (runs/release-3.2.rst, section The
insertion trim). `make signoff SIGNOFF_ARGS=--release` on a clean clone of
commit 9cc1396 with an empty HOME rebuilt layout-33 equal to its checksums
and ended SIGNOFF PASS at both grades with the release bars, 30 checks
each, every recorded figure as in runs/signoff.csv: `spu` (signoff-39:
setup +0.858 ns, hold +0.144 ns, 109.06 mW) and `spu100` (signoff-40:
setup +0.670 ns, hold +0.144 ns, 136.08 mW). Every own check of that make
passed (own-36), among them the clock uncertainty at the memories' clock
pins and the clock report on sign-off's parasitics, where the core and test
trees reach 3.465 ns at ss against the 3.5 ns limit (run clocks-6). Release
3.2 is signed off at both grades on layout-33. CI passed on a clean clone
of commit 9cc1396 with an empty HOME, 25 steps in 1,012 s (run ci-11). The
record of the release is runs/release-3.2.rst.

What stays open: the starting utilisation of 47.1% of release 2.0's fixed outline
against 45%, with 57,344 synthesized cells and memories (signoff/pending,
run floorplan-1); the bench's runs take 132 s at 13.333 ns and 153 s at
10 ns against the sign-off command's aim of 40 s (runs signoff-39 and
signoff-40).
Releases 3.1, 2.1, 2.0, 1.1 and 1.0 stay buildable from their commits
(section Earlier releases). The known weaknesses of the design and of the
bench are listed in the specification, section Known weaknesses, and in
the testbench description, section Known misses.
