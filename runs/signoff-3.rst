Run signoff-3: the run of record, SIGNOFF PASS on route-26
===========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit c2b3e45 with ``build/``
an empty folder, at 4 threads. It rebuilt synthesis, the layout to GDS (route-26, which is
route-25 with the routing ECO of ``signoff-2.rst``) and the hand-off views, ran the whole sign-off
in both modes, then the project's own checks and the closure reports on the same layout. Sign-off
took 12 minutes, and the whole target 31. It wrote ``signoff.csv``.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS mte: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock group is not applicable in a checkout of its own, which has no locked copy to compare
with. ``signoff lock`` in the working checkout gave ``LOCK PASS`` on the same limits.

Slack by mode and corner, in ns (slow with maximum RC, fast with minimum RC, 5% OCV and the 4%
aging derate on every cell):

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

Other figures: 55,649 placed cells with 852,441 um2 of cell area (55.6% of the core with the
macros), die 1406.40 x 1965.60 um (2,764,419.84 um2 against the 2,764,420 of the outline goal),
clock latency 1.266 ns, register skew 0.148 ns, port skew 0.091 ns, worst clock slew 105.5 ps,
worst data slew 0.616 ns, power 38.24 mW at the typical corner on the workload (7.91 mW of it in
the clock tree), static IR drop 0.106% (VDD) and 0.089% (VSS), wire length 3.10 m, no routing,
DRC, LVS or antenna fault.

Notes that the run printed and that matter for reading it:

* Crossings and equivalence take scan_en and scan_in as 0, so the chains are left to the
  project's scan test. The shift-mode reset entry stands on its reason alone.
* The RTL-to-netlist proof is not complete: 392 of 21,159 compare points, all in the rotator's
  multiplier ``u_fe.product_high``, rest on 20,000 random cycles.
* One control mutant survives (``survivors-2.rst``).
* The kit's extra DRC rules and the density rules were not run, as sign-off leaves them out above
  10,000 cells, and the SRAMs are black boxes to DRC and LVS.

Own checks on the same layout
-----------------------------

``make -k own-checks`` passed every check:

* Scan test: each of the four chains (1584, 1584, 1584 and 1585 flops, 0.06% apart) shifted
  through in the stitched order, then one capture on clk_core alone (1,446 flops changed, 0
  mismatches against the functional-mode simulation) and one on clk_ring alone (31 changed, 0
  mismatches).
* Four-state reset: no control output unknown after either reset, on the RTL and on the netlist.
* Shift-mode IR drop: 0.84% on VDD and 0.53% on VSS.
* Grid current density: worst 32.7% of the halved DC limit (Metal1 of VSS at functional activity),
  every via at 19.7% or less.
* Clock trunks: 187 trunk nets, all on Metal4 and Metal5 at 0.4 um.
* SRAM read registers: every read flop within 60 um of its DOUT pin, no register on an SRAM's
  clock leaf.
