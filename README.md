# SPU: camera science-processing partition

Release 1.1, a functional ECO on the layout of release 1.0. The camera
FIFO's read side now takes a camera reset only through its own
synchroniser, so its empty flag changes only at a core clock edge, and a
guide frame that gets no packets is counted in the new register
`GUIDE_LOST` and flagged in the packets of the camera's next frame. No pin,
outline, memory, power grid or clock-tree cell changed. The released RTL, flow
and layout stay as they are: `make signoff` rebuilds release 1.0's layout
(layout-16), checks it against its checksums, applies the patch in `eco/`
to a copy of the sources, runs the ECO stages on layout-16's final database
and signs the result off with the ECO's own configuration
(`signoff/spu_eco.toml`, with a frozen table and goals). The release run is
signoff-16 on commit d4f06f0 (runs/release.rst, runs/eco.rst).

Still open: the items of the specification's sections Not built yet and
Known weaknesses, among them a word that misses its last sample of exposure
9 (not a functional ECO; a flag-only fix was attempted and not taken), a
camera disabled in the frame that ends its cadence (found by the testbench,
in both releases), no test patterns, memory timing that rests on scaled
typical views, and an insertion margin of 0.10 ns.

The SPU is the science-processing partition of a space-telescope data-handling
chip. Four CCD cameras feed it 16-bit pixels through dual-clock FIFOs. A window
matcher sends each pixel that falls in a stamp or guide window to an exposure
accumulator, which keeps the sum, minimum and maximum of every stamp pixel over a
block of ten exposures in SRAM. A cosmic-ray stage adds the sum less the minimum
and maximum into a 32-bit co-add at every block end, and the framers send stamps
at each cadence end and guide windows every frame as space packets with CRC-16.
It is built in sky130 (sky130_fd_sc_hd) at 75 MHz with eight SRAM macros, and it
is one flat level with the top module `spu`.

![release 1.1](doc/layout_eco.png)

Release 1.1: the routed layout of release 1.0 (layout-16), faded, with each
cell that the ECO added marked (run eco-7; fill and taps aside; made by
`make doc/layout_eco.png` from the two DEFs). The six accumulator memories
stand in two rows over the east of the core, the stamp table turned in the
west strip and the guide memory in the north-west. The new cells lie beside
the register file, the guide framer and the camera FIFOs in the west.
`doc/layout_routed.png` and `doc/layout.png` show release 1.0 routed and
placed.

## Release 1.1 against release 1.0

Release 1.0: commit 2302d3d, layout-16, release run signoff-9. Release 1.1:
commit d4f06f0 for the ECO's layout (run eco-7) and its sign-off with
the record (run signoff-15), and the release run signoff-16 on commit
d4f06f0. Slacks are estimates where they touch the memories.

| figure | release 1.0 | release 1.1 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 30 checks (`--release`) | SIGNOFF PASS, 31 checks (`--release`) | signoff-9, signoff-16 |
| cells added by the ECO | | 1,102 (goal at most 1,194) | signoff-15 |
| cells removed | | 399 (goal at most 597): 395 gates and 4 flip-flops of dead logic | signoff-15 |
| cells resized, moved | | 0, 0 (goal: none moved) | signoff-15 |
| nets rerouted | | 3,246 (goal at most 3,980) | signoff-15 |
| setup WNS, func, ss / tt / ff | +0.524 / +1.646 / +2.128 ns | +0.520 / +1.644 / +2.122 ns | signoff-15 |
| hold WNS, func, ss / tt / ff | +0.498 / +0.240 / +0.137 ns | +0.534 / +0.256 / +0.137 ns | signoff-15 |
| setup WNS, shift, ss / tt / ff | +4.871 / +6.227 / +6.708 ns | +4.861 / +6.222 / +6.705 ns | signoff-15 |
| hold WNS, shift, ss / tt / ff | +0.595 / +0.256 / +0.137 ns | +0.595 / +0.256 / +0.121 ns | signoff-15 |
| core_clk insertion, ss / ff | 3.397 / 1.267 ns | 3.398 / 1.281 ns | layout-16, eco-7 |
| core_clk skew, ss / ff | 0.489 / 0.163 ns | 0.489 / 0.175 ns | layout-16, eco-7 |
| hold-buffer share | 1.04% | 1.04% | layout-16, eco-7 |
| cells, buffers and ties aside | 43,604 | 43,727 | signoff-9, signoff-15 |
| power, IR drop | 104.8 mW, 0.036% | 105.1 mW, 0.036% | signoff-9, signoff-15 |
| DRC, LVS | 0, clean | 0, clean | signoff-9, signoff-15 |
| bench | 11 of 11 runs, gatesim 22 of 22 | 12 of 12 runs (20 items), gatesim 24 of 24 on both netlists | signoff-9, signoff-15 |
| coverage | 99.4% lines, 97.4% branches | 99.4% lines, 97.7% branches | signoff-9, signoff-15 |
| mutants | 28 of 30, 19 of 20 in control | 28 of 30, 19 of 20 in control | signoff-9, signoff-15 |
| FIFO reset proof | | unbounded proof at depth 16, three properties; both failing cases fail | `make fifo-proof`, signoff-15 |

The new flip-flops are 56 (the FIFOs' third pointer stages and the guide
framer's lost counts and flags), each on the clock net of a scan neighbour
and threaded into its chain; 4 flip-flops that no longer drive anything are
removed, and their chains are joined around them. The added cells are the
400 cells of the patch (342 copied gates, 56 flip-flops and two copies of
buffers that also fed scan paths) and the buffers, stronger copies and
antenna loads of the repairs (runs/eco.rst).

## Release 1.0 targets and results

Figures come from commit 2302d3d: the sign-off command's release run
signoff-9 and the project's own checks in the same `make signoff` run, on
layout-16.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks passed, `--release` | signoff-9 |
| throughput | one pixel per core cycle (1,000 per 1,000 cycles) | 1,000 | bench run test=throughput, signoff-9 |
| size | 44,000 cells planned at RTL freeze (first estimate about 37,000, which left out the entry state of the 256 table entries in flip-flops) | 43,604 cells, buffers and ties aside (44,394 synthesized), at ROW_WINDOWS 8 | signoff-9 |
| testbench | every run passes, from a random start | 11 of 11 runs pass, each from a random start of its own seed; 22 of 22 gate-level runs on both netlists | signoff-9 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.4% of branches | signoff-9 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff-9 |
| equivalence | final netlist equal to the synthesized netlist and the RTL | proved | signoff-9 |
| die area | at most 6,200,000 um2, fixed outline | 2,935.26 x 2,105.28 um, 6,179,544 um2 | layout-16 |
| utilisation | 45% at the first placement | 45.0% at the floorplan (scan twins counted), 49.0% final | layout-16, signoff-9 |
| setup, func | no negative slack at any corner | +0.524 ns at ss, +1.646 ns at tt, +2.128 ns at ff | signoff-9 (estimate) |
| hold, func | no negative slack at any corner | +0.498 ns at ss, +0.240 ns at tt, +0.137 ns at ff | signoff-9 (estimate) |
| setup, shift | no negative slack at any corner | +4.871 ns at ss, +6.227 ns at tt, +6.708 ns at ff | signoff-9 (estimate) |
| hold, shift | no negative slack at any corner | +0.595 ns at ss, +0.256 ns at tt, +0.137 ns at ff | signoff-9 (estimate) |
| insertion delay | at most 3.5 ns | core_clk 3.397 ns at ss, 1.267 ns at ff; 3.295 ns at ss on layout-12's placement | layout-16, layout-15 (estimate) |
| skew per domain, outside the groups | at most 0.6 ns | core_clk 0.489 ns at ss, 0.163 ns at ff; camera and host trees at most 0.142 ns at ss | layout-16 (estimate) |
| scheduled groups | within 150 ps of their offsets at ss | every group within 105 ps (all offsets 0, with the reasons in the specification) | layout-16 (estimate) |
| hold buffers | under 8% of standard-cell area | 1.04% | layout-16 |
| scan | eight chains, each shifting | 8 chains of 1,449 to 1,450 flip-flops shift a stream end to end | signoff-9 |
| static IR drop | at most 3% per rail | 0.036% (0.644 mV) at 104.8 mW of workload power, fed over every met5 strap because the chip's feed points are not known | signoff-9 |
| DRC and LVS | clean | DRC 0 violations (the kit's deck, 236 rules, memories as the kit's black boxes, density not checked); LVS clean | signoff-9 |
| hand-off views | read back as the top will read them | all 257 pins agree with the DEF and netlists; every Liberty port arc within 5.4 ps of flat timing (limit 20 ps) at the three corners | signoff-9 |

Figures marked as estimates rest on the memories' typical timing view,
scaled to each corner by factors from the kit's standard cells
(specification, section Memories). The clock figures come from the
project's clock report (`make clock-report`) on parasitics extracted with the
kit's rules, and the slacks from the sign-off command. The worst paths of
each class are in runs/closure.rst.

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
in `$PDK_ROOT`, Verilator, Python 3, KLayout and OpenROAD for pictures, the
tools named in [tools/README.rst](tools/README.rst), and the sign-off command
`signoff`, which judges every result and is configured in `signoff/spu.toml`
(its locked limits are `signoff/spu.limits.toml`). Only its verdict SIGNOFF PASS
signs the block off; a miss that is not fixed stands in `signoff/pending` or
`tb/pending` with its reason.

| command | what it does |
|---|---|
| `make ci` | the test command: runs `.ci/run`, which checks the patched sources, bench, mutants and coverage with the sign-off command, runs the FIFO reset proof, synthesizes, places through global and detailed placement, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and the project's own floorplan, reset, memory-pin and scan shift checks, each with its failing case |
| `make bench` | the testbench runs on the RTL, judged by the sign-off command |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make equivalence-layout` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint and tap checks on the placed layout |
| `make layout` | clock trees, routing, ECO, fill, the final DEF and GDS, the clock report and the hold-buffer share |
| `make signoff` | release 1.1 from a clean checkout: release 1.0's layout and its checksum check, the ECO, the sign-off command with `signoff/spu_eco.toml` and the project's own checks of the ECO's layout, with the FIFO reset proof |
| `make signoff-1.0` | release 1.0's sign-off configuration and own checks on layout-16 |
| `make eco-layout` | the ECO stages on layout-16's final database into `build/eco/flow` (the patch applied to a copy of the sources in `build/eco/src`) |
| `make eco-tests` | the patched design's bench, mutants and coverage, as CI runs them |
| `make fifo-proof`, `make fifo-proof-negative` | the formal proof of the camera FIFO's resets, and its two failing cases |
| `make check-release-1.0` | layout-16's DEF and GDS against release 1.0's checksums (`eco/release-1.0.sha256`) |
| `make eco-compare` | the ECO's final netlist against the patched synthesis, by simulation |
| `make reset-x` | the four-state reset check: no control output unknown after reset |
| `make scan-shift` | the scan shift check: traces the eight chains of the final netlist and shifts a stream through each in the simulator |
| `make check-clock-gates` | every register of the final layout keeps the clock gate (or none) that it had when placed |
| `make clock-report`, `make hold-share` | the project's clock and hold-buffer measurements of the final layout |
| `make views` | the hand-off views: GDS, DEF, LEF, netlists, Liberty and SPEF per corner, SDC and the skew schedule (integration notes, section Hand-off views) |
| `make check-views` | reads the LEF and each corner's Liberty back with the block as a black box and compares them with the final DEF, the netlists and flat timing |
| `make timing-classes` | the worst setup and hold endpoints of each class of path, and the slacks of each memory's paths |
| `make check-floorplan` | the outline, starting utilisation, macro, pin and chain rules of the placed layout |
| `make doc/layout.png`, `make doc/layout_routed.png` | the layout pictures |

`build/` is made afresh by every build; a stage is redone when the content of
its inputs changes.

## Status

This is release 1.1. The sign-off command's release run signoff-16 ends
SIGNOFF PASS (31 checks, `--release`) on the ECO's layout, which `make signoff` built from a clean
clone of commit d4f06f0 with an empty HOME after rebuilding layout-16
byte for byte against release 1.0's checksums, and every own check of that
run passed (runs/release.rst). Nothing stands in `signoff/pending` or
`tb/pending`. Release 1.0 (commit 2302d3d, run signoff-9) stays buildable:
its RTL, flow and layout are unchanged, and `make signoff-1.0` runs its
configuration on layout-16. The RTL of release 1.0 is frozen at commit
b8b541e; release 1.1's RTL changes are the patch in `eco/`.
The known weaknesses of the design are listed in the specification, section
Known weaknesses, and what is not built yet in its section Not built yet.
