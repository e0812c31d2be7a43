Run release-2: route-38 with the release bars
=============================================

This run signed off route-38 as release 1.1 first. Route-39, which keeps the worst data slew at
0.6944 ns where route-38 had 0.7993 ns, replaced it, and run release-3 signed that off
(``release-3.rst``).

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 16d0c26
with ``build/`` an empty folder. It rebuilt synthesis, the layout to GDS and the hand-off views,
ran the whole sign-off with the release bars (nothing open in ``signoff/pending``, figures held to
the record of signoff-4 in ``signoff.csv``), then the own checks and the closure reports on the
same layout. Sign-off took 10.8 minutes.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 31 passed; not applicable: frozen, levels, faults

The record group found every recorded figure equal to signoff-4's:

.. code-block:: text

   figures: bench_transform_cycles=332 bench_wake_search_cycles=42909 bench_wake_offsets=64
   synth_cells=38998 die_area_um2=2.7644e+06 core_area_um2=2.6934e+06 cell_area_um2=8.5708e+05
   wire_length_um=2.9068e+06 power_mw=19.617 period_ns=8.6806 setup_slack_ns=0.90123
   hold_slack_ns=0.19242 timed_endpoints=42558 exceptions=15 excepted_endpoints=78
   max_delays_ns=8.68

The final DEF is byte for byte the one of signoff-4 (MD5 8d5c4ca1...), so this is route-38 again.
Power on the workload at the typical corner is 19.62 mW, within the release's bar of 24 mW. The
slack table, the other figures and the notes that the run printed are those of
``signoff-4.rst``; this run adds that the kit's extra DRC rules were not run because a release of
over 10,000 cells leaves them out.

Own checks
----------

``make -k own-checks`` passed every check with the figures of signoff-4: the scan test (chains of
1586, 1586, 1586 and 1587, 0.06% apart; the clk_core capture changed 1,297 flops and the clk_ring
capture 31, with no mismatch, no unknown and no held flop changed), the four-state reset on the
RTL and on the netlist, shift-mode IR drop of 0.37% on VDD and on VSS, grid current density at
worst 44.6% of the halved limit, and 642 trunk nets on Metal4 and Metal5 at 0.4 um, none below a
leaf net.

View manifest
-------------

``build/views/manifest.txt`` of this run, in bytes and SHA-256:

.. code-block:: text

   82893994 45c8457ec9591de8a859ee74efe6acb979118e47c890692bb3b1acca677ba574 mte.gds
     196089 e0ec93fde3bd98c3e41ff009d77de51ff434aac13b646ae907505d44b78a011a mte.lef
     419603 f42809f611e130a3721953ef6f78abe8795cd343351b5a15142f1356dae6a18d mte.scandef
    6362704 55a1726d8522a9f3640e862ebff1db9ab09b70aad8a6c4705fa8bfc4710bfc7f mte.v
    1062788 af2ba9e92f0ec7eb84aa386ec567b9282695997d6ac4bf906a10f5e36bf770d1 mte_fast.lib
   62525371 ac63806510c29cc3d953dfba418dbf076ad29cba9f4b9ad1b157a93d8fea7eb0 mte_fast.spef
     178518 6ed8da0acff6aef022555750201e8bc0c6d28b48954101249e015e82f343ccef mte_func.sdc
     173825 8f0c102bc74460145ae7a00bcba949a3049ddc3a9a9b943e5d25be13772428b7 mte_shift.sdc
    1070060 11e52f059e85eab3e25da2d1b48567dc3ed505cfd963057a35ddd6e9dea51a8f mte_shift_fast.lib
    1088233 2344c27ed74311471cd5ee8d96d185ea6a70cd1453ee69fa6d427f9801d35aac mte_shift_slow.lib
    1081169 b84c4ae5246d151b3894603b60a0c1ad4d3f6cb1d209694a67f4cf2359da6cec mte_slow.lib
   62525371 ccf2e10939a3c96b78d22c9621aed65941cf36fd547e84e1cb958712083b8e75 mte_slow.spef
    1073215 d4d5b08e9d8ad9519f582efc4d4a6a9ff556c5fc70f2850733300d95cc521ec8 mte_typ.lib
   62525368 b49342ecdf1ad6c7eb596284557904a784fca8ae7e10802f709f7c7ab002f143 mte_typ.spef

Every view but the GDS has the same checksum as in signoff-4, and the text views equal the
committed ones in ``views/`` (the rebuilt group). The two GDS files have the same size and the same
8,921,855 records; a record-by-record comparison found a difference only in the library header
and the 467 cell headers, whose date fields the stream writer fills with the time of writing.

Each timing model was written in a session that read only its own corner's libraries, and
``make views`` compared every model with the block timed flat on the same parasitics: 2,844
checks in 4 runs, all within the stated tolerance, the worst model 0.1 ps optimistic and 13.2 ps
pessimistic (late clock to output of the ring ports).

The closure reports (``make clock-report``, ``cell-growth``, ``paths``, ``gating-report`` and
``power-report``) and the pictures of ``make picture`` are byte for byte those of signoff-4, and
the pictures in ``doc/`` are these files. The whole target took 54 minutes, 30 of them in the
hold-cell table of ``make cell-growth``.
