Memory corner factors
=====================

The memories have a typical Liberty view only. Until this run the constraints
gave them the smallest derate that sign-off accepts for such a view (10%) at
every corner, so a memory was timed at ss_100C_1v60 as if it were 10% slower
than typical, while the kit's own cells are about twice as slow there.

Fix
---

``flow/memory_factors.py`` reads the ratios of a set of standard cells
between the corners from the kit's Liberty files, and the constraints scale
the memories' delays and checks by them (specification, section Memories,
Corner factors). Its output on commit 94ba3ba::

  delay ss/tt 1.752 to 2.038, ff/tt 0.638 to 0.694
  setup ss/tt 2.390 to 2.445, ff/tt 0.538 to 0.635
  hold  ss/tt 1.984 to 2.320, ff/tt 0.557 to 0.750
  late factor at ss_100C_1v60:  delay 2.24, setup check 2.69
  early factor at ff_n40C_1v95: delay 0.57, hold check 0.50

A one-session probe on the routed layout of run layout-12 showed the timer
applying them as intended: a read delay of 0.437 ns became 0.979 ns, the
setup time of 0.103 ns became 0.277 ns at ss, and the hold time of -0.056 ns
became -0.050 ns (the 0.90 of the slow corner's early side).

Runs
----

Run memory-1 timed the routed layout of run layout-12 with the factors:
``signoff run --only slack`` passed every item (worst setup +0.752 ns and
hold +0.143 ns at ff_n40C_1v95, on ``u_guide``'s ``csb1``), and
``make timing-classes`` gave the memory table below with the earlier 10%
derate (before) and with the factors (after). Slacks are in ns; setup is at
ss_100C_1v60 and hold at ff_n40C_1v95. Read is from the falling edge to the
capture register, read address is into ``addr1`` and ``csb1``, and write
data is into port 0 (``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``).

==============  ==============  ===============  ==============  ==============
memory          read setup      read address     write data      hold into
                before / after  before / after   before / after  before / after
==============  ==============  ===============  ==============  ==============
u_stamp_table   3.094 / 2.623   10.675 / 10.501  9.823 / 9.649   0.245 / 0.217
u_sum_bank0     4.426 / 3.935   10.205 / 10.031  9.190 / 9.016   0.341 / 0.313
u_sum_bank1     3.286 / 2.793   9.735 / 9.561    8.804 / 8.630   0.456 / 0.428
u_minmax_bank0  4.431 / 3.920   10.013 / 9.839   9.803 / 9.629   0.398 / 0.370
u_minmax_bank1  3.820 / 3.338   9.849 / 9.675    9.609 / 9.435   0.344 / 0.316
u_coadd_bank0   3.713 / 3.205   11.727 / 11.553  9.178 / 9.004   0.174 / 0.146
u_coadd_bank1   3.824 / 3.305   11.097 / 10.923  9.140 / 8.966   0.294 / 0.266
u_guide         4.178 / 3.718   11.195 / 11.021  9.562 / 9.388   0.171 / 0.143
==============  ==============  ===============  ==============  ==============

Paths out of a memory keep 6.9 ns of hold or more, because the read data is
launched on the falling edge. The read paths lose 0.46 to 0.51 ns, the
address and write-data paths 0.17 ns of setup time, and the paths into a
memory 0.03 ns of hold. The worst read, 2.623 ns on the stamp table's
``dout0`` into the register file, still covers a read delay 3.4 times the
scaled one. The same table on the final layout is in runs/closure.rst.

The layouts after this change are built with the factors, and synthesis
and placement read them too.

What was not checked
--------------------

No memory was characterised at the slow or fast corner, so the factors rest
on the standard cells alone. What they leave out is listed in the
specification, section Memories, Corner factors.
