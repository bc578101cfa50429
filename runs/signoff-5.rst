Fifth full sign-off run
=======================

Run signoff-5 is the full ``signoff run signoff/spu.toml`` on the routed
layout of run layout-12 (commit 281467b for the layout; the run itself from
commit 7352c2e, whose later changes are the make rules of the GDS, pictures
and records), with the GDS streamed again from the final database. It took
27 minutes at 12 cores and ended::

  SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpts of the report:

  ========== ==================================================================
  Check      Items
  ========== ==================================================================
  slack      setup, worst over both modes: +0.752 ns (func, ss_100C_1v60,
             scan_in[4] to u_matcher.cadence_count[49]/SCD); hold, worst:
             +0.124 ns (shift, ff_n40C_1v95, reg_wdata[15] to
             u_reg_file.access_wdata[15]/D)
  equiv      6 of 6 (final netlist against the synthesized one, scan_en = 0)
  rtl        7 of 7
  gatesim    16 of 16: every bench run on the synthesized and the final
             netlist from three random starts and from all ones
  crossings  9 of 9; 15,717 crossings, none unlisted
  electrical 19 of 19 (slew, capacitance and fan-out, both modes, three
             corners)
  clocks     25 of 25; clock slew at the registers at most 125.7 ps at
             tt_025C_1v80; port registers within 0.141 ns of their mean
  power      99.85 mW on test=workload at tt_025C_1v80 (macros 56.0 mW,
             clock 16.8 mW, leakage 0.13 mW)
  ir         vccd1 0.0358 % (0.644 mV), vssd1 0.0355 % (0.639 mV), fed over
             the 76 met5 pin shapes of each net
  routing    0 router violations, 0 opens of 70,049 signal nets, 0 shorts,
             no net above met4; 4.233 m of wire, 610,930 vias
  antenna    0 nets break a rule
  drc        the kit's KLayout deck, 236 rules: 0 violations; the memories
             are the kit's black boxes; density not checked
  lvs        11 of 11: 0 opens, 0 shorts, 0 cells or macros that differ
             between GDS and database
  coverage   98.9 % of lines, 96.4 % of branches
  mutants    28 of 30, and 19 of 20 in control logic
  size       43,670 cells, buffers and ties aside (44,431 with them)
  record     16 of 16: every figure within 2 % of runs/signoff.csv
  ========== ==================================================================

Setup and hold slack per mode and corner (ns):

  =====  ================  ================  ================
  Mode   ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
  =====  ================  ================  ================
  func   +0.752 / +0.531   +1.748 / +0.269   +2.164 / +0.149
  shift  +4.967 / +0.525   +6.297 / +0.236   +6.763 / +0.124
  =====  ================  ================  ================

Each cell gives setup / hold. Every path through a memory rests on its
typical view, so these figures are estimates, as the report notes.

The clocks check gives 0.593 ns as the core tree's skew over all its clock
pins, memories and scheduled groups included; the project's clock report,
which the specification's 0.6 ns limit is about, gives 0.478 ns among the
ordinary registers outside the groups.

Run signoff-6: make signoff from a clean clone
----------------------------------------------

``make signoff`` on a clean clone of commit 586d319, with an empty HOME and
CI's synthesis and placement in the clone's own build folder, rebuilt the
layout and ran the sign-off command and the project's own checks in 39
minutes. The final DEF and netlist equal those of layout-12 byte for byte,
and the run ends::

  SIGNOFF PASS spu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  Every figure is within its limit.                 (clock report, func)
  Every figure is within its limit.                 (clock report, shift)
  share             1.39 % against a limit under 8 %: met
  reset check: 1500 core cycles after reset, no unknown control output
  memory input pins: 454 checked on 8 macros, 0 failing
  SCAN PASS: 8 chains, 2964 shift cycles
  PASS clock gates
  views ff_n40C_1v95: setup wns 2.218 ns, hold wns 0.095 ns

with the same slacks as signoff-5.
