Rebuild of release 2.0
======================

Run rebuild-2 rebuilds release 2.0's layout (layout-22) from its commit
04d7251 and compares it with the release's checksums. The command was
``make check-release-2.0`` in a checkout of commit a77abf9 to which
``flow/releases.mk``, ``flow/layout_digest.py`` and
``flow/release-2.0.sha256`` had been added. The target made a worktree of
04d7251 in ``build/release-2.0/src`` with an empty build folder of its own,
ran ``make THREADS=4 finish`` there from synthesis to GDS, and checked the
final DEF and GDS with ``flow/layout_digest.py --expect
flow/release-2.0.sha256``. The checksums were taken from the final DEF and
GDS of the release run signoff-19.

The run took 4 minutes 52 seconds (17 minutes of processor time) and ended::

  PASS def: 3498bcb843655a1627611119902976047f9008e8b4914c9a90dbf1c0503f0540
  PASS gds: edfa89e834dd969b31c8d24c6df6d1f028a1853b9a9b6bb698d251184e822312

The final stage of the rebuild reported the same figures as layout-22::

  final ss_100C_1v60: setup wns 0.290 ns, tns 0.000 ns, hold wns 0.557 ns, tns 0.000 ns
  final ff_n40C_1v95: setup wns 2.155 ns, tns 0.000 ns, hold wns 0.145 ns, tns 0.000 ns

=========================  ==============================  ==============================
file                       signoff-19 (layout-22)          rebuild-2
=========================  ==============================  ==============================
synthesized netlist        sha256 223763ee...              byte-identical
final netlist              sha256 bbc087d5...              byte-identical
final DEF                  sha256 3498bcb8...              byte-identical
final GDS, dates cleared   sha256 edfa89e8...              equal
final GDS as written       170,972,150 bytes               same size; 3,372 bytes
                                                           differ, all in the dates of
                                                           the library record and the
                                                           561 cell records
=========================  ==============================  ==============================

``make check-release-2.0-negative`` then ran on the rebuilt files without
building anything. A copy of the final DEF with cell ANTENNA_1 moved by one
site (x from 10580 to 11040) fails on the DEF alone, as it must::

  FAIL def: 8e0b8a1aea8f207891877645b2b36d7f579966ee385759d4e7ff515e2c338e56 differs from 3498bcb843655a1627611119902976047f9008e8b4914c9a90dbf1c0503f0540
  PASS gds: edfa89e834dd969b31c8d24c6df6d1f028a1853b9a9b6bb698d251184e822312

A first attempt read ``flow/releases.mk`` ahead of the Makefile, where
``BUILD`` and ``FLOW_DIR`` were still empty, so the worktree was placed at
``/release-2.0/src``. It was stopped during placement and its worktree
removed. The paths in ``flow/releases.mk`` are now set with ``=``, so that
they take both variables wherever the include stands.

The rebuild stops at the GDS. It runs neither the sign-off command nor the
project's own checks, which stand for layout-22 in signoff-18 and signoff-19.
``make check-release-1.0``, which rebuilds release 1.0 with the target of
commit d4f06f0 in a worktree of that commit, was not run here; its last run
is rebuild-1.
