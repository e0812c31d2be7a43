Run signoff-1: first whole sign-off
===================================

The whole sign-off ran on the layout of route-14 (``build/final`` from ``make final``) in 33
minutes, with ``--record``, and passed every check. The figures it recorded are in
``signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        12 of 12 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack by mode and corner, in ns:

=====  ===============  =========  ========
mode   corner           setup      hold
=====  ===============  =========  ========
func   slow_1p08V_125C  +0.726     +0.259
func   typ_1p20V_25C    +2.411     +0.124
func   fast_1p32V_m40C  +2.952     +0.044
shift  slow_1p08V_125C  +16.811    +0.259
shift  typ_1p20V_25C    +18.655    +0.124
shift  fast_1p32V_m40C  +18.834    +0.044
=====  ===============  =========  ========

Other figures: 53,784 placed cells with 834,404 um2 of cell area (54.9% of the core with the
macros), clock latency 1.348 ns, clock skew 0.420 ns, port skew 0.288 ns, worst clock slew 103 ps,
power 36.96 mW at the typical corner on the workload (7.58 mW of it in the clock tree), static IR
drop 0.14%, wire length 3.06 m.

Notes that the run printed and that matter for reading it:

* Crossings: scan_en and scan_in are taken as 0, so paths along the scan chains are not searched,
  and the shift-mode reset entry is taken on its reason alone (``other/rst_core_n``). The project's
  scan shift check covers the chains.
* Equivalence is compared with scan_en = 0, and the scan outputs are not compared.
* Corners: the kit's extraction rules are nominal only, so maximum and minimum RC are its
  capacitance times 1.12 and 0.88.
* The kit's extra DRC rules were left out, as a release over 10,000 cells leaves them out.
* Four mutant survivors, the same as in ``survivors-1.rst``.

The project's own checks on the same layout (``make -k own-checks``) all passed: scan shift
through all four chains (1584, 1584, 1584 and 1585 flops, each measured and in the stitched
order), the four-state reset check on the RTL and the synthesized netlist, shift-mode IR drop of
0.42% on VDD and 0.44% on VSS, the worst grid current density at 30.3% of the halved limit
(Metal1 at functional activity; every via at 10.4% or less), and 170 clock trunk nets on
Metal4 and Metal5 at 0.4 um.

Not run: ``make signoff`` from a clean checkout, which rebuilds the layout before these checks.
