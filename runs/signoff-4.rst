Fourth full sign-off run
========================

Run signoff-4 is the full ``signoff run signoff/spu.toml --record`` on the
routed layout of run layout-12 (commit 281467b). It took 27 minutes at 12
cores and ended SIGNOFF FAIL with 27 checks passed, among them equiv, rtl,
gatesim (16 items), electrical, slack (setup +0.752 ns, hold +0.124 ns over
both modes and all three corners), crossings, power (99.8 mW), ir, routing,
antenna, mutants and coverage. The record check wrote 14 figures to
``runs/signoff.csv``.

Failed::

  FAIL  lvs  gds/wires: 671445 shapes of the database are missing from the GDS: met4 at
             (1467.40, 566.78), ... and 671440 more
             gds/cells: 45718 cells differ between the GDS and the database:
             sky130_fd_sc_hd__a41oi_2 has no layout in the GDS, ... and 45713 more
  FAIL  drc  (the same two items)

Diagnosis. The GDS did not belong to the database. ``6_final.gds`` was made
from ``6_final.def``, a file that the finish stage writes beside its
database and that had no recipe of its own, so make compared the GDS with
the DEF's date from before the stage ran and kept the GDS of layout-11
(this had been seen once before, under layout-7): the make log of
layout-12 has no streaming step, that of layout-11 has one. Cells of layout-12 that
layout-11 did not use had no layout in it, and the wires differed. A later
``make views`` found the GDS older than the DEF and streamed it again while
sign-off was running, at 23:08:27 against the run's start at 23:06:39.

Fix (commit ff1f82b). The GDS depends on the final database itself, and every
file written beside a stage's database has a recipe that checks it, so make
looks at its date again after the stage. The GDS of layout-12 was streamed
again (407 pin shapes copied to datatype 20, 568 cells) and signoff-5 runs
on it. No other run was started on the layout folder during signoff-5.
