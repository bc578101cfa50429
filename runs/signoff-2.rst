Second full sign-off run
========================

Run signoff-2 is the full ``signoff run signoff/spu.toml`` on the routed
layout of run layout-8 (commit 5113610), after the fixes that signoff-1 asked
for. Every check that could not read the final netlist in signoff-1 now runs.

It took 36 minutes at 12 cores and ended SIGNOFF FAIL with 27 checks
passed. Passed: lock, design, size, structure, equiv, rtl, placement,
antenna, grid, bench (16 items), coverage, gatesim (16 items: the synthesized
and the final netlist from three random starts and from all ones), power,
ir, macros, corners, slack (setup +0.762 ns, hold +0.142 ns), constrained,
clocks, exceptions, sdc, routing, mutants, goals, lvs and drc (the kit's deck,
with the memories as its black boxes; density was not asked for).

Failed::

  FAIL  crossings  qualified/reg_write: u_reg_file.access_address[0] takes reg_addr
    with no select, enable or clock gate that follows from a listed synchroniser
    out of asynchronous ... and 38 more
  FAIL  electrical slew/func/ss_100C_1v60: 5 pins over; worst rebuffer797/A
    0.5056 ns (at most 0.5)

Diagnosis. The bound of two core periods on the register-port words was
written from the ports, and a maximum delay from an input makes the
sign-off command take that input as asynchronous, so the request
synchroniser out of host_clk no longer qualified it. The slew misses are five
pins 1% over the limit, which the ECO's repair had met on its own
extraction.

Fix (commit 8a5b95e). The bound now runs from host_clk to the capturing
registers, and the ECO repairs slew to a 5% margin. On the resulting layout
(run layout-9) the sign-off command's crossings, electrical, parasitics and
slack checks pass (``--only``, setup +0.764 ns, hold +0.142 ns). A full run
on layout-9 has not been made, so its DRC, LVS and the other checks rest on
signoff-2's layout, which differs from it only by the ECO's repairs.

The record check needs ``runs/signoff.csv``, which a run with ``--record``
writes once a full run passes.
