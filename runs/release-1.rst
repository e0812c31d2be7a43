Run release-1: release 1.0
==========================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of commit 2267203 with ``build/``
an empty folder, at 4 threads. It rebuilt synthesis, the layout to GDS and the hand-off views,
ran the whole sign-off with the release bars (nothing open in ``signoff/pending``, figures held to
the record of signoff-3 in ``signoff.csv``), then the own checks and the closure reports on the
same layout. Sign-off took 12.5 minutes.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  grid         7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 30 passed; not applicable: lock, frozen, levels, faults

The record group found every one of the 16 recorded figures equal to signoff-3's. The final DEF
is byte for byte the one of signoff-3 (MD5 2bfd8a1b...), so this is route-26 again.

Slack by mode and corner, in ns:

=====  ===============  =========  ========
mode   corner           setup      hold
=====  ===============  =========  ========
func   slow_1p08V_125C  +1.207     +0.488
func   typ_1p20V_25C    +2.547     +0.303
func   fast_1p32V_m40C  +3.047     +0.168
shift  slow_1p08V_125C  +17.957    +0.488
shift  typ_1p20V_25C    +18.568    +0.303
shift  fast_1p32V_m40C  +18.786    +0.165
=====  ===============  =========  ========

The other figures, the own checks and the closure reports are those of ``signoff-3.rst``, to the
last digit. The notes that the run printed are the same as there, and this run adds that the
kit's extra DRC rules were not run because a release of over 10,000 cells leaves them out.

View manifest
-------------

``build/views/manifest.txt`` of this run, in bytes and SHA-256:

.. code-block:: text

   87306194 cc051fe3a173fba2b62ef013007ba91e612dddef8349b10660f0fa149218f8ce mte.gds
     200072 5a2b186bf282a7810c1d73d362dbac9d12563c30ea12f3f9f180f26f9340c16f mte.lef
     417856 45dd1f04a0b2a8ae5b2b2ccd2c3282dcb49c6128e3177cb3a380ed634eefdac7 mte.scandef
    6650376 e325bab5b6f039f2b4feea5662496d7252aa17f71761f2ccf890deb8d492912a mte.v
    1045552 3ee9c9ec96521d62b2e895e3f912dd4b04d7df858982b2918a4c02166b5b16b3 mte_fast.lib
   66800190 e30ffb78af2626e93f6ed82da5aac84833fbcaa31f32cd681ac191aacf24d9be mte_fast.spef
     179152 fa8a68b06284e4cec4c561b92c8312c70cb698b9e9dbaeedc600bbe924e29f09 mte_func.sdc
     174461 9332ddfee5e0ee2c3e3f89d5690d7e49da534da1c49cae6ceb71e6c0146e79e6 mte_shift.sdc
    1052755 f3021e8327d4b2d4252eb76af00c2fd334e80ac79d4e220afcb7b9eb402cf4ea mte_shift_fast.lib
    1041750 b9e546f151875dbf5566651413817f2cf999f77a7d4106015d441877f5c09548 mte_shift_slow.lib
    1034656 3840571b02e402905cfd56fc2f72b2453abcadd2f636a4fa5ff6d74aff6820d8 mte_slow.lib
   66800190 c70bf5b8e94085e26fde1a43cf6c359be0e7d14ecc8ee58ba1cce11f45449539 mte_slow.spef
    1035453 6d09a2a92a043a558cbca0d7883eb2e51dd2ed66bb1cc68d08fc2cca0f9b71f9 mte_typ.lib
   66800187 474fe23f66818b50726857ce8e1d8fe69b4d869d61462b3e944d55946ace4578 mte_typ.spef

Every view but the GDS has the same checksum as in signoff-3, and the text views equal the
committed ones in ``views/`` (the rebuilt group). The GDS has the same size and the same records,
except the date fields of the library header and of the 468 cell headers, which the stream
writer fills with the time of writing. A record-by-record comparison of the two files found no
other difference. Its checksum therefore changes from build to build, and the checksum above
names this run's file only.

``make views`` compared the timing models with the block timed flat on the same parasitics at
every port: 2,844 checks in 4 runs, all within the stated tolerance, the worst model 0.3 ps
optimistic and 9.3 ps pessimistic.

The own checks all passed, and their reports, the closure reports and the pictures of
``make picture`` are byte for byte those of signoff-3. The pictures in ``doc/`` are these files.
The whole target took 28 minutes.
