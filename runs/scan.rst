Scan shift
==========

The scan shift check (``make scan-shift``) traces the eight chains in a
gate-level netlist with ``flow/scan_chains.py`` and shifts a pseudo-random
stream through every chain with ``tb/scan_shift_tb.sv`` in the simulator:
one test clock on all six clock ports, ``scan_mode`` and ``scan_en`` high,
every reset released, the kit's cell models with flip-flops and latches
switching one time unit after their clock. Each chain's ``scan_out`` must
repeat its stream after the chain's length, for twice the longest chain and
64 cycles more, with no unknown. ``make scan-shift-negative`` ties the scan
input of the middle flip-flop of chain 3 low in a copy of the netlist; both
the trace and the shift must then fail.

Runs
----

=======  =======  ===========================================  ==========================
Run      Commit   Netlist                                      Result
=======  =======  ===========================================  ==========================
scan-1   c18d5fa  final netlist of layout-10 (77ba91f)         pass; cut chain 3 fails
scan-2   048a3e2  final netlist of layout-11                   pass
scan-3   048a3e2  placed netlist of layout-11 (as CI runs it)  pass; cut chain 3 fails
scan-4   2c9e610  final netlist of layout-12                   pass
=======  =======  ===========================================  ==========================

The first trace, of the final netlist of an earlier layout, found every
chain "ending" after a few hundred flip-flops: repair had put inverting
buffers (``bufinv``) and inverter pairs between flip-flops, which the trace
did not yet follow. With those cells followed as inverting, and the output
port reached through the netlist's ``assign`` statements counted once, all
eight chains trace whole. Eight chains on layout-11: seven of 1,450
flip-flops and one of 1,449, ten lockup latches in five chains, none
inverting; layout-12 has the same placement (identical database) and chains.

Excerpt of scan-2::

  chain 0: 1450 flip-flops, 1514 bits compared, 0 wrong, 0 unknown
  ...
  chain 7: 1449 flip-flops, 1515 bits compared, 0 wrong, 0 unknown
  SCAN PASS: 8 chains, 2964 shift cycles

Excerpt of the cut case (scan-1)::

  cut: chain 3 at u_accumulator.result_entry[2]$_DFF_P_, flip-flop 725 of 1450
  chain 3: 1450 flip-flops, 1514 bits compared, 789 wrong, 0 unknown
  SCAN FAIL: 1 of 8 chains

The check shifts only: it tests that every chain is whole and shifts at the
test clock in a simulation without wire delays. Capture, the memories'
contents during shift and stuck-at coverage are not tested; no pattern set
exists.
