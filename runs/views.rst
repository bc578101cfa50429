Hand-off views
==============

``make views`` writes the hand-off views of the final database into
``build/flow/views`` (the list is in the integration notes, section Hand-off
views). Each corner's Liberty view and SPEF come from a session that loads
only that corner's cells and memory views, with the functional constraints
less their driving cells.

Runs
----

=======  =======  ===========================  ==============================
Run      Commit   Layout                       Result
=======  =======  ===========================  ==============================
views-1  7a3b516  layout-10 database, partly   stopped: the views target
                  rebuilt                      reran stages whose scripts had
                                               changed, and one stage's input
                                               list failed to write
views-2  7a3b516  an earlier routed database   every view written, 41 s
views-3  2c9e610  layout-12                    every view written, 49 s
=======  =======  ===========================  ==============================

Views-1 showed that ``make views`` rebuilds the layout first when a stage's
inputs have changed, as every target of the flow does. It then stopped when
the list of the ECO stage's inputs could not be moved into place
(``mv: cannot stat 'build/flow/5_eco.inputs.new'``). The cause was not
found; later runs did not repeat it.

Each session's own timing on its corner (views-3)::

  views ss_100C_1v60: setup wns 0.907 ns, hold wns 0.507 ns
  views tt_025C_1v80: setup wns 1.837 ns, hold wns 0.222 ns
  views ff_n40C_1v95: setup wns 2.218 ns, hold wns 0.095 ns

These sessions time one corner without the other corners' derates and with
each corner's own extraction rules, so they differ from sign-off's slacks.
The fast view's clock-to-output of ``stamp_valid`` (first table entry
1.739 ns at ff against 4.805 ns at ss on views-2) shows that no slow delay
entered the fast view. The timing model leaves out path exceptions with
``-through`` or ``-to`` (a warning of the session), which are the
crossing bounds of the functional constraints.

Not checked: the views were not read back into a top-level design, and the
LEF abstract was not compared with the GDS.

Reading the views back
----------------------

``make check-views`` reads the views as the chip top will: the abstract LEF
and each corner's Liberty view in a fresh session with the block as a black
box, against the final DEF, both netlists and flat timing of the routed
block at the same corner (integration notes, section Hand-off views).

Run check-views-1 read the views of views-3 (layout-12). Every one of the
257 pins agreed between the LEF, the DEF, both netlists and the three
Liberty views, and every timing arc agreed with flat timing within 5.6 ps
(limit 20 ps). The check still failed, on a real fault: the LEF's
obstructions on every layer began at y = -1 um, 1 um below the outline,
because the pin placer had centred each pin on the die edge and the
abstract covers the pins' extent. The pin shapes now end on the die edge
(runs/closure.rst). ``make check-views-negative`` passed: a LEF pin of
``stamp_valid`` moved to the west edge failed with ``pin stamp_valid: side
west in the LEF, east in the DEF``, and a setup arc of ``stamp_ready``
raised by 100 ps failed with a difference of +100.0 ps.

The check leaves out the LEF against the GDS, the shift mode, the Liberty's
pulse-width, period and clock-tree arcs, and the written SDC views.

The setup arc of stamp_ready (release 2.1)
------------------------------------------

On release 2.1's views (layout-23, run own-22) one arc fails the read-back
at every corner and both slews: the setup of ``stamp_ready`` reads 62 to
74 ps more than flat timing (0.0593 ns against -0.0091 ns at ss_100C_1v60,
slew 0, worst endpoint ``u_stamp_framer.u_output.out_data[16]``). Run
arc-1 wrote the slow view again in one session with flat timing, from the
views' DEF and SPEF and the view's own constraints, and changed one thing
at a time.

.. list-table:: Setup of stamp_ready at ss_100C_1v60, slew 0 (ns), run arc-1
   :header-rows: 1

   * - Session
     - Liberty, fall
     - Flat, fall
     - Difference (ps)
   * - as the views are written
     - 0.0593
     - -0.0091
     - 68.4
   * - worst endpoint's last gate disabled
     - -0.0738
     - -0.1421
     - 68.3
   * - three worst endpoints' last gates disabled
     - -0.0948
     - -0.1631
     - 68.3
   * - no derates
     - -0.1855
     - -0.2503
     - 64.8
   * - no output loads
     - 0.0593
     - -0.0091
     - 68.4
   * - placement estimates, a buffer on the port
     - 0.5052
     - 0.4334
     - 71.8
   * - placement estimates, no buffer
     - 0.2528
     - 0.1810
     - 71.8

The rising input reads 98.6 ps more (0.0286 ns against -0.0700 ns). The
view follows each endpoint exactly as flat timing does, and the difference
stays the same with derates, output loads or a port buffer added or taken
away, so it lies on the stages that every path of the input shares beyond
its first cell: a nand2_8 whose other input is the net of the output
``stamp_valid``, then an inv_12 and an inv_16 with six loads. The hold arc
of the same input agrees exactly. OpenROAD's own model writer, run on the
same DEF and SPEF, gives -0.2511 ns, the flat figure without derates, since
it sets every derate aside while it writes a model, so it cannot stand in
for the router's writer.

The model writer times the inputs with a load of its own on every output,
and ``stamp_valid`` is the one output of the stream whose net also feeds
logic inside. Flat timing with that load raised reads the view's figure:

==========================  ==========================
load on ``stamp_valid``     flat setup of stamp_ready
==========================  ==========================
0.010 pF (constraints)      -0.0091 ns
0.2 pF                      +0.0072 ns
0.4 pF                      +0.0260 ns
0.8368 pF (view's limit)    +0.0666 ns
==========================  ==========================

The port's slew reaches the skid buffer's logic through the nand2_8, and
with it the setup of an input depends on a load outside the block. On the
placement estimates, a buffer on each output that drives the port alone
brought the view and flat timing together (0.1805 ns both). The ECO stage
now puts such a buffer at each output whose net also feeds logic inside
(``stamp_valid`` and ``scan_out[0]``). On the layout with them (layout-25)
``make check-views`` passed at every corner and slew (run views-9): every
setup and hold arc within 5.5 ps and every clock-to-output arc within 5.9
ps of flat timing, and all 257 pins agree.
