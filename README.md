# SPU: camera science-processing partition

Release 2.1. No layout of stamps that the interface allows cuts a frame any
more: every block-end walk of a layout in which no two entries share a word
ends before the walked camera's FIFO overflows. Stamp entries of height or
width 0 or of more than 1,024 words never start, an entry is armed only by
the write to its word 1, from both words, a stopped camera is no longer
held behind its own walk, and the camera FIFOs hold 32 words. The block was
laid out again from synthesis in the same outline, pins, pin order, memory
placement and power grid (3.280 ns of core clock insertion against the
3.3 ns aim), and its release run on a clean clone ended SIGNOFF PASS with
the release bars, with every project check passed (run signoff-22, commit
70cd9b4).

The SPU is the science-processing partition of a space-telescope data-handling
chip. Four CCD cameras feed it 16-bit pixels through dual-clock FIFOs. A window
matcher sends each pixel that falls in a stamp or guide window to an exposure
accumulator, which keeps the sum, minimum and maximum of every stamp pixel over a
block of ten exposures in SRAM. A cosmic-ray stage adds the sum less the minimum
and maximum of every stamp pixel into a 32-bit co-add at each block end, and the
framers send stamps at each cadence end and guide windows every frame as space
packets with CRC-16. It is built in sky130 (sky130_fd_sc_hd) at 75 MHz with eight
SRAM macros, and it is one flat level with the top module `spu`.

![release 2.1](doc/layout_routed.png)

Release 2.1's routed layout (run layout-25; `make doc/layout_routed.png`).
The six accumulator memories stand in two rows over the east of the core,
the stamp table turned in the west strip and the guide memory in the
north-west. The register file with its entry state and the block-end walk
fill the band between the memory rows, and the cosmic stage spreads from
the accumulator's capture registers to the co-add column. `doc/layout.png`
shows the placed layout; `doc/layout_eco.png` shows release 1.1, release
1.0's layout with each cell of its ECO marked.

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

Release 2.1's figures are those of its release run signoff-22 (`make
signoff SIGNOFF_ARGS=--release` on a clean clone of commit 70cd9b4,
layout-25) and of the project's own checks in that run, after the record
run signoff-21 on layout-23. Release 2.0's figures are those of commit
04d7251 (layout-22, signoff-18 and signoff-19). Release 1.1's figures are those of commit d4f06f0 (runs
eco-7, signoff-15, signoff-16), and release 1.0's those of commit 2302d3d
(layout-16, signoff-9). Slacks are estimates where they touch the memories.

| target | specification | release 2.1 | run | release 2.0 | release 1.1 | release 1.0 |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (`--release`, record within tolerance), every own check passed | signoff-22 | SIGNOFF PASS, 30 checks (`--release`, record within tolerance) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks |
| throughput | one pixel per core cycle (1,000 per 1,000 cycles) | 1,000 | signoff-22 | 1,000 | 1,000 | 1,000 |
| size | about 54,500 cells planned (specification, section Size; the signed-off limit is 44,000, with synthesis allowed up to 66,000) | 54,512 cells synthesized (53,597 logic cells) | signoff-22 | 49,232 cells, buffers and ties aside (50,075 synthesized) | 43,727 | 43,604 |
| testbench | every run passes, from a random start | 12 of 12 runs, each from a random start (94 s together); gatesim 24 of 24 on both netlists | signoff-22 | 12 of 12 runs, each from a random start; gatesim 24 of 24 on both netlists | 12 of 12, gatesim 24 of 24 | 11 of 11, gatesim 22 of 22 |
| coverage | 90% of lines and branches | 99.51% of lines, 98.34% of branches | signoff-22 | 99.51% of lines, 98.15% of branches | 99.42% / 97.67% | 99.4% / 97.4% |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 16 of 20 in control (new draw; survivors in the specification, section Known weaknesses) | signoff-22 | 26 of 30, 18 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| equivalence | final netlist equal to the synthesized netlist and the RTL | proved (4 compare points of the loader's multiplier rest on 20,000 random cycles) | signoff-22 | proved (4 compare points of the loader's multiplier rest on 20,000 random cycles) | proved | proved |
| setup, func | no negative slack at any corner | +0.798 / +1.730 / +2.126 ns at ss / tt / ff | signoff-22 | +0.459 / +1.749 / +2.171 ns at ss / tt / ff | +0.520 / +1.644 / +2.122 ns | +0.524 / +1.646 / +2.128 ns |
| hold, func | no negative slack at any corner | +0.551 / +0.269 / +0.146 ns at ss / tt / ff | signoff-22 | +0.527 / +0.262 / +0.138 ns at ss / tt / ff | +0.534 / +0.256 / +0.137 ns | +0.498 / +0.240 / +0.137 ns |
| setup, shift | no negative slack at any corner | +5.060 / +6.306 / +6.754 ns | signoff-22 | +5.084 / +6.337 / +6.784 ns | +4.861 / +6.222 / +6.705 ns | +4.871 / +6.227 / +6.708 ns |
| hold, shift | no negative slack at any corner | +0.570 / +0.265 / +0.139 ns | signoff-22 | +0.597 / +0.268 / +0.138 ns | +0.595 / +0.256 / +0.121 ns | +0.595 / +0.256 / +0.137 ns |
| insertion delay | at most 3.5 ns, with the tree held to 3.3 ns for late offsets | core_clk 3.280 ns at ss, 1.255 ns at ff (20 ps under the 3.3 ns aim) | signoff-22 | core_clk 3.323 ns at ss, 1.252 ns at ff (23 ps over this release's 3.3 ns aim; 3.186 to 3.247 ns on the four layouts before) | 3.398 / 1.281 ns | 3.397 / 1.267 ns |
| skew per domain, outside the groups | at most 0.6 ns | core_clk 0.414 / 0.131 ns; test_clk 0.414 / 0.182 ns; camera and host trees at most 0.190 ns at ss | signoff-22 | core_clk 0.360 / 0.161 ns; test_clk 0.383 / 0.175 ns; camera and host trees at most 0.215 ns at ss | 0.489 / 0.175 ns | 0.489 / 0.163 ns |
| scheduled groups | within 150 ps of their offsets at ss | every group within 115 ps (all offsets 0, reasons in the specification) | signoff-22 | every group within 110 ps (all offsets 0, reasons in the specification) | within 108 ps | within 105 ps |
| hold buffers | under 8% of standard-cell area | 0.47% | signoff-22 | 0.80% | 1.04% | 1.04% |
| scan | eight chains, each shifting | 8 chains of 1,720 to 1,725 flip-flops shift a stream end to end, 3,514 cycles, 0 wrong | signoff-22 | 8 chains of 1,516 to 1,519 flip-flops shift a stream end to end, 3,102 cycles, 0 wrong | 8 chains of 1,446 to 1,476 | 8 chains of 1,449 to 1,450 |
| static IR drop | at most 3% per rail | 0.036% (0.644 mV) at 107.9 mW, fed over every met5 strap | signoff-22 | 0.036% (0.644 mV) at 105.9 mW, fed over every met5 strap | 0.036% at 105.1 mW | 0.036% at 104.8 mW |
| DRC and LVS | clean | DRC 0 violations, LVS clean | signoff-22 | DRC 0 violations, LVS clean | 0, clean | 0, clean |
| hand-off views | read back as the top will read them | all 257 pins agree with the DEF and netlists; every Liberty port arc within 5.9 ps of flat timing (limit 20 ps) at the three corners | signoff-22 | all 257 pins agree with the DEF and netlists; every Liberty port arc within 5.0 ps of flat timing (limit 20 ps) at the three corners | 257 pins, arcs within 5.4 ps | 257 pins, arcs within 5.4 ps |
| FIFO reset proof | proved | three properties proved at depth 32; both failing cases fail | signoff-22, ci-3 | three properties proved at depth 16; both failing cases fail | proved |  |

Figures marked as estimates rest on the memories' typical timing view,
scaled to each corner by factors from the kit's standard cells
(specification, section Memories). The clock figures come from the
project's clock report (`make clock-report`) on parasitics extracted with
the kit's rules, and the slacks from the sign-off command. The worst paths
of each class are in the specification, section Schedule, from runs
classes-5 and signoff-22.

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
`signoff/spu.toml` (its locked limits are `signoff/spu.limits.toml`). Only its
verdict SIGNOFF PASS signs the block off; a miss that is not fixed stands in
`signoff/pending` or `tb/pending` with its reason.

| command | what it does |
|---|---|
| `make ci` | the test command: runs `.ci/run`, which checks the sources (bench, mutants and coverage) with the sign-off command, runs the FIFO reset proof and its failing cases, synthesizes, places through global and detailed placement, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and the project's own floorplan, reset, memory-pin and scan shift checks, each with its failing case |
| `make bench` | the testbench runs on the RTL, judged by the sign-off command |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make equivalence-layout` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint and tap checks on the placed layout |
| `make layout` | clock trees, routing, ECO, fill, the final DEF and GDS, the clock report and the hold-buffer share |
| `make signoff` | the release from a clean checkout: the layout from synthesis, the sign-off command and every own check below (`SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` runs the release bars) |
| `make fifo-proof`, `make fifo-proof-negative` | the formal proof of the camera FIFO's resets, and its two failing cases |
| `make reset-x` | the four-state reset check: no control output unknown after reset |
| `make check-memory-pins` | every macro pin traced back to a flip-flop without an asynchronous clear |
| `make scan-shift` | the scan shift check: traces the eight chains of the final netlist and shifts a stream through each in the simulator |
| `make check-clock-gates` | every register of the final layout keeps the clock gate (or none) that it had when placed |
| `make clock-report`, `make hold-share` | the project's clock and hold-buffer measurements of the final layout |
| `make views` | the hand-off views: GDS, DEF, LEF, netlists, Liberty and SPEF per corner, SDC and the skew schedule (integration notes, section Hand-off views) |
| `make check-views` | reads the LEF and each corner's Liberty back with the block as a black box and compares them with the final DEF, the netlists and flat timing |
| `make timing-classes` | the worst setup and hold endpoints of each class of path, and the slacks of each memory's paths |
| `make check-floorplan` | the outline, starting utilisation, macro, pin and chain rules of the placed layout |
| `make doc/layout.png`, `make doc/layout_routed.png` | the layout pictures |
| `make release-1.1-picture RELEASE_1_1_BUILD=...` | release 1.1's picture from a build of its commit |

`build/` is made afresh by every build; a stage is redone when the content of
its inputs changes.

## Earlier releases

Releases 1.0, 1.1, 2.0 and 2.1 are built from their commits, each in a
worktree of this repository with an empty build folder of its own:

    make check-release-2.1      # release 2.1 (70cd9b4): layout-25 from synthesis, against its checksums
    make check-release-2.0      # release 2.0 (04d7251): layout-22 from synthesis, against its checksums
    make check-release-1.0      # release 1.0: layout-16, by release 1.1's own target at d4f06f0

    git worktree add ../spu-2.1 70cd9b4 && make -C ../spu-2.1 signoff   # release 2.1 and its sign-off
    git worktree add ../spu-2.0 04d7251 && make -C ../spu-2.0 signoff   # release 2.0 and its sign-off
    git worktree add ../spu-1.1 d4f06f0 && make -C ../spu-1.1 signoff   # release 1.1: layout-16, the ECO and their sign-off

`make check-release-2.1` makes the worktree under `build/release-2.1`, runs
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

This is release 2.1, signed off. Its release run signoff-22 (`make signoff
SIGNOFF_ARGS=--release` on a clean clone of commit 70cd9b4 with an empty
HOME and build folder) ended SIGNOFF PASS with 30 checks passed and the
record within tolerance, and every project check of that run passed
(runs/release-2.1.rst). The record run before it, signoff-21, ran on
layout-23, which lacks the two output buffers of layout-25. CI (`make ci`)
passed its 17 steps on commit 70cd9b4 in 66 minutes (run ci-3), beside the
release run and over the 20 minutes that it aims at. The starting
utilisation of 46.8% of release 2.0's fixed outline, against 45%, stands in
signoff/pending. Release 2.0 (commit 04d7251, run signoff-19) and releases
1.1 and 1.0 stay buildable from their commits (section Earlier releases).
The known weaknesses of the design are listed in the specification, section
Known weaknesses, and what is not built yet in its section Not built yet.
