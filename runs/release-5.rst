Run release-5: release 1.2
==========================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 1f95f98
with ``build/`` an empty folder. It rebuilt synthesis, the layout to GDS and the hand-off views,
ran the whole sign-off with the release bars (nothing open in ``signoff/pending``, figures held to
the record of signoff-8 in ``signoff.csv``), then the own checks and the closure reports on the
same layout. The whole target took 35 minutes and exited 0: every own check passed (scan test,
four-state reset, shift-mode IR drop, grid current density and clock trunks, 1,133 trunk nets
whole), and the views' model check passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 31 passed; not applicable: frozen, levels, faults

The record group found every recorded figure equal to signoff-8's:

.. code-block:: text

   figures: bench_transform_cycles=332 bench_wake_search_cycles=42909 bench_wake_offsets=64
   synth_cells=38998 die_area_um2=2.7644e+06 core_area_um2=2.6934e+06 cell_area_um2=7.9351e+05
   wire_length_um=2.9089e+06 power_mw=19.285 period_ns=8.6806 setup_slack_ns=1.0378
   hold_slack_ns=0.15962 timed_endpoints=42558 exceptions=15 excepted_endpoints=78
   max_delays_ns=8.68

The final DEF is byte for byte the one of signoff-8 (MD5 3543637b...), and ``make picture`` drew
the committed layout picture byte for byte, so this is route-86 again: 46,713 placed cells with
793,510 um2, 19.29 mW on the workload at typical, setup +1.038 ns, hold +0.160 ns, register skew
0.141 ns at slow. The slack table, the other figures and the notes that the run printed are those
of ``signoff-8.rst``.

Release 1.2's first build, route-77, was signed off by run release-4 on commit 3c32a51
(``release-4.rst``) with 47,784 cells, over the release's limit of 47,000; this run replaces it.
