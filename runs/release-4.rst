Run release-4: release 1.2
==========================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 3c32a51
with ``build/`` an empty folder. It rebuilt synthesis, the layout to GDS and the hand-off views,
ran the whole sign-off with the release bars (nothing open in ``signoff/pending``, figures held to
the record of signoff-7 in ``signoff.csv``), then the own checks and the closure reports on the
same layout. The whole target took 29 minutes and exited 0: every own check passed (scan test,
four-state reset, shift-mode IR drop, grid current density and clock trunks, 781 trunk nets whole),
and the views' model check passed.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 31 passed; not applicable: frozen, levels, faults

The record group found every recorded figure equal to signoff-7's:

.. code-block:: text

   figures: bench_transform_cycles=332 bench_wake_search_cycles=42909 bench_wake_offsets=64
   synth_cells=38998 die_area_um2=2.7644e+06 core_area_um2=2.6934e+06 cell_area_um2=8.0314e+05
   wire_length_um=2.925e+06 power_mw=19.459 period_ns=8.6806 setup_slack_ns=1.1181
   hold_slack_ns=0.15822 timed_endpoints=42558 exceptions=15 excepted_endpoints=78
   max_delays_ns=8.68

The final DEF is byte for byte the one of signoff-7 (MD5 c7d37c92...), so this is route-77 again:
47,784 placed cells with 803,137 um2, 19.46 mW on the workload at typical, setup +1.118 ns, hold
+0.158 ns, register skew 0.134 ns at slow. The slack table, the other figures and the notes that
the run printed are those of ``signoff-7.rst``.
