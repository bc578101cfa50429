# SPU: camera science-processing partition

The SPU is the science-processing partition of a space-telescope data-handling
chip. Four CCD cameras feed it 16-bit pixels through dual-clock FIFOs. A window
matcher sends each pixel that falls in a stamp or guide window to an exposure
accumulator, which keeps the sum, minimum and maximum of every stamp pixel over a
block of ten exposures in SRAM. A cosmic-ray stage adds the sum less the minimum
and maximum into a 32-bit co-add at every block end, and the framers send stamps
at each cadence end and guide windows every frame as space packets with CRC-16.
It is built in sky130 (sky130_fd_sc_hd) at 75 MHz with eight SRAM macros, and it
is one flat level with the top module `spu`.

![routed layout](doc/layout_routed.png)

The routed layout of run layout-12: the six accumulator memories in two rows
over the east of the core, the stamp table turned in the west strip and the
guide memory in the north-west, with the logic between them
(`doc/layout.png` shows the same layout placed, before routing).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | signoff-5 on layout-12 |
| throughput | one pixel per core cycle (1,000 per 1,000 cycles) | 1,000 | bench run test=throughput, signoff-5 |
| size | 44,000 cells planned at RTL freeze (first estimate about 37,000, which left out the entry state of the 256 table entries in flip-flops) | 44,431 cells at ROW_WINDOWS 8 (43,670 without buffers and ties), 1% over the plan | signoff-5 |
| testbench | every run passes | 8 of 8 runs pass, and on both netlists from random starts | signoff-5 |
| coverage | 90% of lines and branches | 98.9% of lines, 96.4% of branches | signoff-5 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff-5 |
| equivalence | final netlist equal to the synthesized netlist and the RTL | proved | signoff-5 |
| utilisation | 45% at the first placement | 43.8% at the floorplan, 48.6% placed, 49% final (2.975 mm2 of cells and memories) | layout-12 |
| setup and hold, both modes, ss, tt and ff | no negative slack | setup +0.752 ns, hold +0.124 ns, worst over both modes and all corners | signoff-5 (estimate) |
| insertion delay | at most 3.5 ns | 3.121 ns at ss, 1.184 ns at ff | layout-12 (estimate) |
| skew per domain, outside the groups | at most 0.6 ns | 0.478 ns for core_clk at ss, camera and host trees at most 0.177 ns | layout-12 (estimate) |
| scheduled groups | within 150 ps of their offsets at ss | every group within 95 ps (all offsets 0) | layout-12 (estimate) |
| hold buffers | under 8% of standard-cell area | 1.39% (2,414 buffers) | layout-12 |
| scan | eight chains, each shifting | 8 chains of 1,449 to 1,450 flip-flops shift a stream end to end | scan-4 on layout-12 |
| static IR drop | at most 3% per rail | 0.036% (0.644 mV) at 99.85 mW of workload power, fed over every met5 strap because the chip's feed points are not known | signoff-5 |
| DRC and LVS | clean | DRC 0 violations (the kit's deck, memories as black boxes, density not checked); LVS clean | signoff-5 |
| die | | 2,935.3 x 2,105.3 um | layout-12 |

Figures marked as estimates rest on the memories' typical-only timing view.
The clock figures come from the project's clock report (`make clock-report`)
on parasitics extracted with the kit's rules, and the slacks from the
sign-off command's slack check on the same routed layout. The per-corner
slacks are in runs/signoff-5.rst.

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
signs the block off; until then each miss stands in `signoff/pending` or
`tb/pending` with its reason.

| command | what it does |
|---|---|
| `make ci` | the test command: runs `.ci/run`, which checks the sources and the bench with the sign-off command, synthesizes, places through global and detailed placement, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and the project's own floorplan, reset, memory-pin and scan shift checks, each with its failing case |
| `make bench` | the testbench runs on the RTL, judged by the sign-off command |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make equivalence-layout` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint and tap checks on the placed layout |
| `make layout` | clock trees, routing, ECO, fill, the final DEF and GDS, the clock report and the hold-buffer share |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make reset-x` | the four-state reset check: no control output unknown after reset |
| `make scan-shift` | the scan shift check: traces the eight chains of the final netlist and shifts a stream through each in the simulator |
| `make check-clock-gates` | every register of the final layout keeps the clock gate (or none) that it had when placed |
| `make clock-report`, `make hold-share` | the project's clock and hold-buffer measurements of the final layout |
| `make views` | the hand-off views: GDS, DEF, LEF, netlists, Liberty and SPEF per corner, SDC (integration notes, section Hand-off views) |
| `make doc/layout.png`, `make doc/layout_routed.png` | the layout pictures |

`build/` is made afresh by every build; a stage is redone when the content of
its inputs changes.

## Status

The block is signed off: the full sign-off run signoff-5 on layout-12 ends
SIGNOFF PASS (runs/signoff-5.rst), and `make signoff` on a clean clone
rebuilds the same layout and passes again with every own check (run
signoff-6). The RTL is frozen at commit b8b541e
(specification, section RTL freeze); a later RTL change needs a reason from a
report, a review case or a failing test. The known weaknesses of the design are listed
in the specification, section Known weaknesses, and what is not built yet in
its section Not built yet.
