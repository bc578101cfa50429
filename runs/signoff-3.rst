Third full sign-off run
=======================

Run signoff-3 is the full ``signoff run signoff/spu.toml`` on the routed
layout of run layout-11 (commit 048a3e2): strong clock gates that the tree
builder copied beside their registers, and the core root in the band.

It took 29 minutes at 12 cores and ended SIGNOFF FAIL with 25 checks passed,
among them drc, lvs, routing, structure, crossings, slack (setup +0.734 ns,
hold +0.111 ns over both modes and all three corners), power (99.8 mW), ir,
bench, coverage and mutants.

Failed::

  FAIL  equiv      registers: 5 of 11599 registers' next states differ from the synthesised
                   netlist: u_accumulator.previous_address[1], u_accumulator.previous_address[3],
                   u_accumulator.previous_address[6], u_accumulator.previous_address[9],
                   u_accumulator.previous_valid
  FAIL  rtl        registers: 5 of 11590 registers' next states differ from the RTL: (the same five)
  FAIL  gatesim    final/test=entries: fails from seed1, seed2, seed3, ones: BENCH FAIL 63 mismatches,
                   after: BENCH MISMATCH at 699.308 us: stamp packet of camera 0 entry 0 (37 words)
                   word 1: design 008d0041, model 008d0001
  FAIL  electrical slew/func/ss_100C_1v60: 10 pins over; worst antload2/A 0.6477 ns (at most 0.5),
                   clkbuf_0_core_clk/A 0.6477 ns (at most 0.5)   (the same in shift)
  OPEN  record     runs/signoff.csv has no row for spu

Diagnosis.

* In the final netlist ``u_accumulator.previous_valid`` was clocked from
  ``clknet_leaf_1__00570_``, a leaf net below a window slot's clock gate. The
  ECO's schedule trim moves a group's pins to a nearby leaf net of ordinary
  registers whose arrival fits the group's offset, and it counted gated
  registers as ordinary. Before this layout no gated leaf net lay within its
  reach of 200 um of the accumulator; with the gates copied beside their
  registers one did, and five result-group registers moved under a gate, so
  they kept their old values while the window was idle. The synthesized
  netlist passes every bench run; on the final netlist only test=entries saw
  it.
* The builder put the core root at 1,381 um, 1,257 um, so the 1.2 mm wire
  from the south pin to it ran on the port's own drive (the constraints'
  clkbuf_8): 0.65 ns of slew at the root's input and at an antenna cell on
  that wire, at ss in both modes.

Fix (commit 281467b). The trim takes only leaf nets without a clock gate
above them, and the clock tree and ECO stages fail if any register gains or
loses a clock gate (``check_clock_gates``); ``make check-clock-gates``
compares every register of the final layout with the placed one, and fails
on a case that moves one register below a gate. The root is moved to the
south end of its channel, beside the pin, where it drives the wire to the
band itself; its first level stays in the band. Layout-12 is the result:
core insertion 3.121 ns at ss, every register keeps its gate (11,625 clock
pins, 4,291 gated).
