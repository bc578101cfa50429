Sign-off runs 7 and 8
=====================

Signoff-7
---------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 2e97a1b
with an empty HOME rebuilt layout-14 and ran the whole sign-off command and
the project's own checks. The sign-off command ended SIGNOFF FAIL with 27
checks passed and two failed::

  FAIL  electrical   18 of 19 items passed, 621 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: guide_ready
  FAIL  sdc          23 of 25 items passed, 801 s
        fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%

Causes and fixes:

* Synthesis of the new netlist left ``guide_ready`` driving an ``or2b`` of
  the guide framer's skid buffer directly, where layout-12 had a buffer
  between them by chance. The ECO now puts a ``buf_4`` on each data input
  whose loads include logic other than buffers, inverters, delay cells,
  antenna diodes and registers. On layout-16 that is ``guide_ready`` alone.
* The memories' hold times are negative, so the scaled hold time at the
  fast corner (factor 0.50) asks more of a path than the typical one, but
  the sign-off command reads an early check derate under 1 as relief. The
  constraints now add the same amount to the hold uncertainty at the
  memories' clock pins (0.078 ns at ff_n40C_1v95, 0.056 ns at the others),
  which a one-corner probe showed the timer applying at ``clk0`` as
  ``0.078 clock uncertainty`` against ``-0.056 library hold time``.

Every other check passed on layout-14, with DRC 0 and LVS clean, and so
did the own checks that followed: the clock report, the hold share
(1.04%), the reset and memory-pin checks, the scan shift (``SCAN PASS: 8
chains, 2964 shift cycles``), the clock-gate comparison and the views, and
``make check-views`` passed on them (``PASS obstructions: 0 of 8
obstruction rectangles reach outside the outline``). ``make
timing-classes`` stopped, because its exemption for the timer's warning on
a factor over 2 matched only the layout tool's wording of it; it now
matches the message number alone.

Signoff-8
---------

``signoff run signoff/spu.toml -j 12 --record`` on layout-16 (commit
c9e7f1c, the fixes above), which keeps layout-14's placement and clock
trees and adds the one input buffer.

The sign-off command ended ``SIGNOFF PASS spu: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` and wrote runs/signoff.csv. DRC
took 2,608 s of the 43 minutes. Its figures:

==========================  ==============  ==============  ==============
figure                      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==========================  ==============  ==============  ==============
setup WNS, func             +0.524 ns       +1.646 ns       +2.128 ns
hold WNS, func              +0.498 ns       +0.240 ns       +0.137 ns
setup WNS, shift            +4.871 ns       +6.227 ns       +6.708 ns
hold WNS, shift             +0.595 ns       +0.256 ns       +0.137 ns
==========================  ==============  ==============  ==============

* bench: 11 of 11 runs pass, each from a random start of its own seed;
  gatesim 22 of 22 on both netlists; throughput 1,000 pixels per 1,000
  cycles.
* coverage: 99.4% of lines (1,346 of 1,354), 97.4% of branches (493 of 506).
* mutants: 28 of 30 caught, and 19 of 20 in control logic.
* size: 43,604 cells, buffers and ties aside, against the planned 44,000.
* power: 104.8 mW on test=workload at tt_025C_1v80 (macros 56.0 mW, clock
  21.8 mW, leakage 0.13 mW). IR drop 0.036% (0.644 mV) on vccd1 and 0.036%
  (0.639 mV) on vssd1, fed over the 76 met5 pin shapes of each net.
* DRC 0 violations on 236 rules (memories as the kit's black boxes, density
  not checked); LVS clean, with 0 opens and 0 faults at the macros' edges.
* goals: die area 6,179,544 um2 (at most 6,200,000); throughput met.

The slacks through the memories are estimates, since their views are
scaled typical ones. What was not checked: density in DRC, and the inside
of the memories in DRC and LVS.
