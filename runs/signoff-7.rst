Run signoff-7: the run of record of release 1.2, SIGNOFF PASS on route-77
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit ff85901 with ``build/``
an empty folder. It rebuilt synthesis, the layout to GDS (route-77 of ``closure-4.rst``, final DEF
MD5 c7d37c92...) and the hand-off views, ran the whole sign-off in both modes, then the project's
own checks and the closure reports on the same layout, and wrote ``signoff.csv``. The whole
target took 28 minutes. Every step passed.

The run of record before it, signoff-6 (commit 8331d6d, route-74), gave SIGNOFF PASS with 19.633
mW, 48,143 cells and +0.159 ns of hold, but the target failed on two of the project's own steps:
the clock trunk check (one clk_ring trunk tapered to 0.2 um for 76 um) and the worst-path
excerpts (a crossing that begins at a lockup latch). ``closure-4.rst`` gives both and what
mended them; route-77 is the layout that followed. Its build was not kept, so signoff-6 is
recorded only there and in ``runs.rst``.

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
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS mte: 30 passed; not applicable: frozen, levels, faults, record

Slack by mode and corner, in ns (slow with maximum RC, fast with minimum RC, 5% OCV and the 4%
aging derate on every cell), beside release 1.1's run of record, signoff-5:

=====  ===============  =========  ========  ===================
mode   corner           setup      hold      signoff-5
=====  ===============  =========  ========  ===================
func   slow_1p08V_125C  +1.118     +0.450    +0.901 / +0.506
func   typ_1p20V_25C    +2.851     +0.284    +2.899 / +0.331
func   fast_1p32V_m40C  +3.259     +0.158    +3.310 / +0.192
shift  slow_1p08V_125C  +15.051    +0.450    +15.154 / +0.506
shift  typ_1p20V_25C    +18.444    +0.284    +18.492 / +0.331
shift  fast_1p32V_m40C  +18.827    +0.158    +18.894 / +0.192
=====  ===============  =========  ========  ===================

Other figures: 38,998 synthesized cells, 47,784 placed cells with 803,137 um2 of cell area (53.7%
of the core with the macros, against 55.8%), die 1406.40 x 1965.60 um (2,764,419.84 um2), clock
latency at slow 1.347 ns (clk_core) and 1.356 ns (clk_ring), register skew 0.134 ns at slow,
0.154 ns at typical and 0.156 ns at fast (sign-off's ``clock_skew_ns`` gives the worst, 0.156 ns),
port skew 0.082 ns, worst clock slew 130.1 ps at typical, worst data slew 0.7063 ns at slow
against 0.8 ns (``_41066_/A``), power 19.459 mW at the typical corner on the workload (6.14 mW of
it in the clock tree), static IR drop 0.108% (VDD) and 0.083% (VSS), wire length 2.93 m, no
routing, DRC, LVS or antenna fault.

Notes that the run printed and that matter for reading it:

* Crossings and equivalence take scan_en and scan_in as 0, so the chains are left to the
  project's scan test.
* The RTL-to-netlist proof is not complete: 385 of 21,183 compare points, all in the rotator's
  multiplier ``u_fe.product_high``, rest on 20,000 random cycles.
* One control mutant survives, 107 in ``rtl/loop_search.sv`` (``survivors-3.rst``).
* Power comes from an activity simulated without cell delays, so glitch power is left out.
* The kit's extra DRC rules and the density rules were not run, as sign-off leaves them out above
  10,000 cells, and the SRAMs are black boxes to DRC and LVS.
* Nets with a non-default rule were held to the LEF's spacing, not to that rule's; the project's
  trunk check reads their widths.

Own checks on the same layout
-----------------------------

``make -k own-checks`` passed every check:

* Scan test: each of the four chains (1586, 1586, 1586 and 1587 flops, 0.06% apart) shifted
  through in the order that the stitch after the tree wrote, with every clock gate open, then one
  capture on clk_core alone (6,345 flops compared, 1,346 changed, 0 mismatches, 0 unknown) and one
  on clk_ring alone (38 changed, 0 mismatches, no held flop changed). The clk_ring stretch is in
  chain 3, bits 395 to 793, between ``scan_lockup_0`` and ``scan_lockup_1``.
* Four-state reset: no control output unknown after either reset, on the RTL and on the netlist
  (209 core cycles each).
* Shift-mode IR drop: 0.42% on VDD and 0.37% on VSS, with all 6,345 flops' activity found.
* Grid current density: worst 46.4% of the halved DC limit (Metal1 of VDD at functional activity).
* Clock trunks: 781 trunk nets and 973 leaf nets, every trunk net on Metal4 and Metal5 at 0.4 um,
  none below a leaf net of its tree.
* SRAM read registers (``make sram-reads``): every read flop within 47.2 um of its DOUT pin, no
  buffer on a DOUT net and no register on an SRAM's clock net.

Cells and area, before and after
--------------------------------

From ``make area-report`` (``scripts/cell_classes.py``) on route-77, beside route-39
(``area-1.rst``), without taps, fill and macros:

.. code-block:: text

   class                           route-39            route-77
                                   cells       um2     cells       um2
   logic from synthesis           36,717   691,502    37,144   693,357
   clock tree buffers              1,076    14,346     1,169    15,119
   clock gates                       561    17,304       561    17,304
   hold cells                      6,619    62,967     1,772    20,015
   setup and electrical buffers    7,294    54,040     6,053    49,386
   port buffers                      339     2,469       352     2,595
   ties                            1,974    14,327       699     5,073
   antenna diodes                     18        98        10        54
   scan lockup latches                 2        58         2        58
   other                               0         0        22       176
   total                          54,600   857,112    47,784   803,137

The 22 cells under other are the clock skew ECO's buffers ahead of clock cells, whose names the
report's classes do not know yet; with them the clock tree holds 1,191 buffers. ``make
cell-growth`` counts 1,702 hold delay cells by the stage that made them (971 after the tree, 113
at global route, 618 after detailed routing), against 6,587; the area report's 1,772 counts every
repeater whose worst endpoint is a hold endpoint. Logic from synthesis keeps 427 cells more than
on route-39: the cell growth report counts 604 of its cells taken out at placement against 1,031.

Hold cells by path class (fast corner, both modes; bare slack leaves out the hold cells' delay):

.. code-block:: text

   class                             ends   cells  per end  bare mean  bare worst   route-39 cells
   SRAM inputs                        404     876     2.17     -0.120      -0.340            1,020
   scan hops, one clock leaf            0       0        -          -           -            1,568
   scan hops, one gate, two leaves     46      46     1.00     +0.147      +0.031              622
   scan hops, two gates               231     247     1.07     +0.144      +0.056            2,446
   functional, flop D                 241     233     0.97     +0.146      +0.067              723
   functional, ports                  275     366     1.33     +0.015      -0.002              238
   functional, other pins             996       4     0.00     +0.625      +0.038                2

No hop within one clock leaf needs a cell now; the SRAM inputs keep about two each, mostly
``dlygate4sd3_1`` (457) with buffers and the smaller delay cells beside them, for the macros'
0.37 ns of hold; the through bus's input ports take ``dlygate4sd3_1`` (115).

Setup and electrical buffers by the stage that made them: floorplan repair 436 inverters, placement
repair 5,104 (``load_slew`` 4,115, ``fanout`` 984), after the tree 157, global route 351, detailed
route 5. By what they serve, at slow on sign-off's parasitics: 2,554 for fanout, 412 for slew or
capacitance, 2,780 on paths with 0.5 ns or more of slack that serve no limit by the report's
estimate (median slack through them 4.9 ns), 307 on no setup path. The estimate removes nothing
and does not time the layout again; the placement repair buffered these nets against its own
estimate of slew with a margin of 20%, and 334 of them would lie between 0.64 and 0.8 ns without
their buffer. Ties: 699 (533 tiehi, 166 tielo) for 3,923 pins; 222 hold the 1,560 SRAM pins.

Clock tree
----------

From ``make clock-report`` on sign-off's parasitics (register clock pins, midway between early
and late arrival, in ns):

.. code-block:: text

   clock     corner   sinks      min      max     mean     skew
   clk_core    slow    5947    1.291    1.424    1.348    0.134
   clk_core    fast    5947    0.518    0.673    0.592    0.156
   clk_ring    slow     400    1.342    1.379    1.356    0.038
   clk_ring    fast     400    0.602    0.624    0.610    0.022

   clk_core   sink levels  4:1 5:3 6:2700 7:2579 8:650 9:26
   clk_core   tree cells   buffer 1117 gate 561
   clk_core   trunk nets   758 nets, 54697 um, 758 with a non-default rule
   clk_core   clock gates, slow  561 at levels 2-8, clock pin at 0.360 to 1.263 ns

The ECO puts 22 buffers ahead of clock cells and makes 42 size steps (``runs/closure-4.rst``).
Registers lie 30.1 um from their gate at the median; 92.0% of the gates have all their registers
within 100 um.

Worst paths
-----------

From ``make paths``:

.. code-block:: text

   Setup, func, slow
   +1.1181  u_fe.accept -> u_fe.nco_phase[23]                       44 cells, data 6.833, skew -0.238
   +1.1683  u_meas.u_cmul.u_iq.product[1] -> u_meas.u_cmul.im[31]   34 cells, data 6.767, skew -0.197
   +1.1863  u_fft.g_butterfly[1].u_multiplier.twiddle_q[31] -> high_q[23]   31 cells, data 6.903

   Hold, func and shift, fast
   +0.1582  u_meas.acc_lag[0] -> u_meas.update_word[0]              skew +0.130
   +0.1609  u_meas.m3_cell[0] -> u_meas.acc_cell[0]                 skew +0.094

   Hold from clk_ring to clk_core, shift, fast
   +0.1944  u_rring_node.status_ack -> u_rring_core.u_status_ack_sync.stage1
   Hold from clk_core to clk_ring, shift, fast
   +0.1714  u_rring_core.status_addr[0] -> u_rring_node.status_held_addr[0]

Setup is limited by the front end's NCO step behind ``accept`` and by the complex multiply, with
the capture flop 0.2 ns earlier than the launch; hold by direct connections with 0.09 to 0.13 ns
of capture-after-launch skew, above the 0.15 ns margin. The crossings use at most 1.2 ns of their
8.68 ns bound.

Clock gates
-----------

From ``make gating-report``: worst enable setup +1.465 ns (func, slow, the wake timer's remainder
to ``clockgate$_533``), worst enable hold +0.176 ns (fast), none under 0.15 ns in either mode.

Power
-----

From ``make power-report``, whose whole output is ``signoff-7-power.txt`` (generated): 19.46 mW,
of which registers 7.77, clock tree 6.14 (above the gates 4.99, the 561 gates 0.95, behind the
gates 0.20), SRAMs 3.05 and logic 2.49 mW. Release 1.1 (signoff-5) took 19.62 mW: registers 7.71,
clock tree 6.00, SRAMs 3.05, logic 2.85.

Views
-----

``make views`` compared every timing model with the block timed flat on the same parasitics: the
worst model is 0.1 ps optimistic and 13.7 ps pessimistic, within the check's limits, and the
abstract and constraints checks passed. The committed text views equal the ones built here
(sign-off's ``rebuilt``, 9 of 9).
