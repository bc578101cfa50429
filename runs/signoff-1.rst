First full sign-off run
=======================

Run signoff-1 is the first complete ``signoff run signoff/spu.toml`` on the
routed layout of run layout-7 (netlist of commit f599798), in 27 minutes at 12
cores. It ended SIGNOFF FAIL with 20 checks passed, and it decided the fixes of
commit 2cd7092.

Passed: lock, design, size, bench (16 items), coverage, mutants (28 of 30 and
19 of 20), placement, antenna, grid, electrical, slack (42 items: setup
+0.741 ns, hold +0.138 ns over both modes and all corners), corners, macros,
constrained, exceptions, clocks, sdc, routing, goals
(bench_pixels_per_kcycle 1000) and lvs (11 items, the memories as the kit's
black boxes).

Failed::

  ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
    yosys exited with 1: final.v:258912: ERROR: Cannot add cell `\scan_enable_0_10'
    because a signal with the same name was already created at final.v:60019
  FAIL  parasitics  217 of 69876 loaded nets have no or partial parasitics:
    scan_enable_0_10, scan_enable_0_100, scan_enable_0_101, ...
  FAIL  drc  rule/npc.2: 4 markers at (540.58, 819.95), (1050.26, 770.88),
    (678.12, 1187.41) and (1309.7, 738.4)
  ERROR record  runs/signoff.csv has no row for spu

Diagnosis. The scan-enable tree gave each buffer and the net that it drives
the same name, and the lockup latches likewise. A DEF holds both, but a
Verilog netlist cannot, so every check that reads the final netlist stopped
at the first such name, and the extraction could not tie those nets to their
wires. All four npc.2 markers lie at the left edge of an and2_0 beside a
buffer or o21ai cell, the same n-implant spacing that the kit's conb_1 cell
breaks.

Fix (commit 2cd7092). Buffers are named ``scan_enable_buffer_*`` and lockup
latches keep ``scan_lockup_*`` with their nets ``scan_lockup_*_q``; and2_0
gets one free site on its left, as conb_1 does on both sides, in every
legalisation; the lockup latches are listed as allowed latches. The record
check needs a run with ``--record`` once the figures settle.

============================  ==============  ==========================
Figure                        signoff-1       Limit
============================  ==============  ==========================
Setup slack, worst            +0.741 ns       0
Hold slack, worst             +0.138 ns       0
Synthesized cells             44,445          111,000 (1.5 x 74,000)
Standard-cell area            732,590 um2
Die area                      6.18 mm2
Router violations             0               0
DRC markers                   4 (npc.2)       0
LVS                           clean
============================  ==============  ==========================

Not judged in this run: power and static IR drop (the final netlist could not
be read), equivalence, crossings and structure (likewise), density (not
asked for), the inside of the memories (the kit's black boxes).
