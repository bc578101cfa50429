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

![placed layout](doc/layout.png)

The placed layout: the six accumulator memories in two rows over the east of the
core, the stamp table turned in the west strip and the guide memory in the
north-west (run place-2, commit 7ad783f).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | one pixel per core cycle (1,000 per 1,000 cycles) | 1,000 | bench run test=throughput, commit 7ad783f |
| size | about 37,000 cells, ROW_WINDOWS 8 to 24 | 44,699 cells at ROW_WINDOWS 8, 21% over the estimate | synth-4, commit 7ad783f |
| testbench | every run passes | 8 of 8 runs pass | sign-off sources check, commit 069a1b2 |
| coverage | 90% of lines and branches | 98.9% of lines, 96.4% of branches | sign-off sources check, commit 069a1b2 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | sign-off sources check, commit 069a1b2 |
| equivalence | placed netlist equal to the RTL | proved | CI, commit 7ad783f |
| placed setup slack at ss, ideal clocks | no worse than -0.67 ns (5% of the period) | +0.447 ns, no negative slack | place-2, commit 7ad783f |
| utilisation | 45% at the first placement | 45% at the floorplan, 48.6% placed | place-2 |
| setup and hold, both modes, ss and ff | no negative slack | setup +0.764 ns, hold +0.142 ns, both modes at every corner | sign-off slack check on layout-9, commit 8a5b95e (estimate) |
| insertion delay | at most 3.5 ns | 3.294 ns at ss, 1.230 ns at ff | layout-9 (estimate) |
| skew per domain | at most 0.6 ns | 0.300 ns for core_clk at ss, camera and host trees under 0.13 ns | layout-9 (estimate) |
| scheduled groups | within 150 ps of their offsets at ss | every group within 100 ps (all offsets 0) | layout-9 (estimate) |
| hold buffers | under 8% of standard-cell area | 1.08% (1,943 buffers) | layout-9 |
| static IR drop | at most 3% per rail | 0.04% (0.64 mV) at 98.5 mW of workload power, fed over every met5 strap because the chip's feed points are not yet known | signoff-2 on layout-8 |
| DRC and LVS | clean | LVS clean; DRC clean (the kit's deck, memories as black boxes, density not checked) | signoff-2 on layout-8 |

Figures marked as estimates rest on the memories' typical-only timing view.
The clock figures come from the project's clock report (`make clock-report`)
on parasitics extracted with the kit's rules, and the slacks from the
sign-off command's slack check on the same routed layout.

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
| `make ci` | the test command: runs `.ci/run`, which checks the sources and the bench with the sign-off command, synthesizes, places through global and detailed placement, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout and the project's own floorplan and memory-pin checks |
| `make bench` | the testbench runs on the RTL, judged by the sign-off command |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make equivalence-layout` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint and tap checks on the placed layout |
| `make layout` | clock trees, routing, ECO, fill, the final DEF and GDS, the clock report and the hold-buffer share |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make reset-x` | the four-state reset check: no control output unknown after reset |
| `make doc/layout.png` | the layout picture above |

`build/` is made afresh by every build; a stage is redone when the content of
its inputs changes.

## Status

The block is not signed off. The RTL, the testbench and the layout are complete
at full size. The second full sign-off run (runs/signoff-2.rst) passed every
check but crossings, electrical and the record; their fixes pass those checks
on the next layout (run layout-9), on which no full run has been made yet. Open items stand in
`signoff/pending`. The known weaknesses of the design are listed in the
specification, section Known weaknesses.
