Run release-3: release 1.1
==========================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 365a27e
with ``build/`` an empty folder. It rebuilt synthesis, the layout to GDS and the hand-off views,
ran the whole sign-off with the release bars (nothing open in ``signoff/pending``, figures held to
the record of signoff-5 in ``signoff.csv``), then the own checks and the closure reports on the
same layout. Sign-off took 15.0 minutes.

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
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  grid         7 of 7 items passed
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
   PASS  rtl          7 of 7 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 31 passed; not applicable: frozen, levels, faults

The record group found every recorded figure equal to signoff-5's:

.. code-block:: text

   figures: bench_transform_cycles=332 bench_wake_search_cycles=42909 bench_wake_offsets=64
   synth_cells=38998 die_area_um2=2.7644e+06 core_area_um2=2.6934e+06 cell_area_um2=8.5711e+05
   wire_length_um=2.9068e+06 power_mw=19.616 period_ns=8.6806 setup_slack_ns=0.90123
   hold_slack_ns=0.19242 timed_endpoints=42558 exceptions=15 excepted_endpoints=78
   max_delays_ns=8.68

The final DEF is byte for byte the one of signoff-5 (MD5 d8a14e54...), so this is route-39 again.
Power on the workload at the typical corner is 19.62 mW, within the release's bar of 24 mW. The
slack table, the other figures and the notes that the run printed are those of
``signoff-5.rst``; the worst data slew is 0.6944 ns at slow against the 0.8 ns limit; this run adds that the kit's extra DRC rules were not run because a release of
over 10,000 cells leaves them out.

Own checks
----------

``make -k own-checks`` passed every check with the figures of signoff-5: the scan test (chains of
1586, 1586, 1586 and 1587, 0.06% apart; the clk_core capture changed 1,297 flops and the clk_ring
capture 31, with no mismatch, no unknown and no held flop changed), the four-state reset on the
RTL and on the netlist, shift-mode IR drop of 0.37% on VDD and on VSS, grid current density at
worst 44.6% of the halved limit, and 642 trunk nets on Metal4 and Metal5 at 0.4 um, none below a
leaf net.

View manifest
-------------

``build/views/manifest.txt`` of this run, in bytes and SHA-256:

.. code-block:: text

   82893840 0a736384c64bc883512ed666d318e13e868622533dd8d6706c2d7a35da70d55a mte.gds
     196246 40d7f292a2c4dde3a8fe44da7d833f545ca0bb23630ffce61912bbae36c60f15 mte.lef
     419603 f42809f611e130a3721953ef6f78abe8795cd343351b5a15142f1356dae6a18d mte.scandef
    6363002 698de8bb1b8b2d2ce368f402fb1f9ec2578d4afe31539c4c1008c71d54449217 mte.v
    1062774 ec5a66839e9607b409ed0c466631a2b0b3ea658af2259dde4a1eda0479604eff mte_fast.lib
   62525882 ae61f6faa8e935ec46d9749976f1ce7ea77fdb9dca83962e8e487f3a8bcbea95 mte_fast.spef
     178518 6ed8da0acff6aef022555750201e8bc0c6d28b48954101249e015e82f343ccef mte_func.sdc
     173825 8f0c102bc74460145ae7a00bcba949a3049ddc3a9a9b943e5d25be13772428b7 mte_shift.sdc
    1069988 6356374075df790778ff28c763c98f292e39a5f0e09363fba2770ce22e8360bd mte_shift_fast.lib
    1088796 220cde48f369228fe413f4a8a112c6ec33393f9407f008eb07fbb3b5b5388204 mte_shift_slow.lib
    1081828 1917340ebe520f079f6beadbe70c51c252b1a8e3e09199228285b382bf22adf5 mte_slow.lib
   62525882 254e4e8d7d8eb201342c8ca20cbb9904c452632b3e5d93eca2db772885992a00 mte_slow.spef
    1073444 59e80208fbc37a8acec46aa64c638c0a12c2849d66e34d23d322eaf80a4b1c12 mte_typ.lib
   62525879 9e719f7335bdfa6697c208a473ff0846ef3122d03600fcb8be8bc44eb40b419a mte_typ.spef

Every view but the GDS has the same checksum as in signoff-5, and the text views equal the
committed ones in ``views/`` (the rebuilt group). The two GDS files have the same size and the same
8,921,845 records; a record-by-record comparison found a difference only in the library header
and the 467 cell headers, whose date fields the stream writer fills with the time of writing.

Each timing model was written in a session that read only its own corner's libraries, and
``make views`` compared every model with the block timed flat on the same parasitics: 2,844
checks in 4 runs, all within the stated tolerance, the worst model 0.1 ps optimistic and 13.3 ps
pessimistic (late clock to output of the ring ports).

The closure reports (``make clock-report``, ``cell-growth``, ``paths``, ``gating-report`` and
``power-report``) and the pictures of ``make picture`` are byte for byte those of signoff-5, and
the pictures in ``doc/`` are these files. The whole target took 69 minutes, the first 48 of them
beside the closure reports of signoff-5.
