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

Clock tree
----------

From ``make clock-report`` on sign-off's parasitics (register clock pins, midway between early
and late arrival, in ns):

.. code-block:: text

   clock     corner   sinks      min      max     mean     skew
   clk_core    slow    5939    1.209    1.357    1.266    0.148
   clk_core    fast    5939    0.522    0.612    0.561    0.091
   clk_ring    slow     400    1.203    1.252    1.216    0.049
   clk_ring    fast     400    0.479    0.495    0.487    0.017

   group                                 corner  sinks     min     max    mean  spread
   clk_core SRAM clock pins                slow     12   1.024   1.117   1.068   0.094
   clk_core SRAM read registers            slow    288   1.235   1.325   1.277   0.090
   clk_core transform band flops           slow   2638   1.209   1.357   1.258   0.148
   clk_core south band flops               slow   1739   1.234   1.343   1.285   0.109
   clk_core crossing synchronizers         slow      6   1.225   1.278   1.258   0.053
   clk_ring crossing synchronizers         slow      6   1.203   1.210   1.206   0.007

   clk_core    tree cells  buffer 985 gate 2
   clk_core    trunk nets  172 nets, 55620 um, 172 with a non-default rule
   clk_ring    tree cells  buffer 64 pad 1
   clk_ring    padding, slow  1 x buf_2 at levels 2-2, 0.337 ns (0.120 to 0.457)

The SRAMs are clocked 0.21 ns before their read registers at slow, as DR-13 intends. The 0.148 ns
of register skew at slow lies between the scheduler's timebase flops (1.209 ns) and the write
registers of transform bank 3 on one leaf buffer (1.357 ns), inside the tree builder's 0.3 ns
bound.

Cell growth
-----------

From ``make cell-growth``: synthesis gives 44,374 cells and the routed layout 55,649 without taps,
fill and macros (+25.4% in cells, +28.5% in area). Cells added, net of removals:

.. code-block:: text

   class                                  floorplan  placement    CTS  post-CTS  global rt.  detailed rt.   total
   clock buffers and inverters                                  1,050                                       1,050
   hold delay cells                                                        776          75         1,731    2,582
   setup, slew and capacitance buffers        1,315      6,748            -411         338                  7,990
   port buffers                                            335              -3                                332
   restructured logic                                                      117                                117
   tie cells                                  3,913     -1,950                                              1,963
   antenna diodes                                                                        1            10       11
   scan lockup latches                                       2                                                  2
   logic from synthesis                      -1,005     -1,478            -289                             -2,772

Hold cells by where they sit, with the worst hold path through each of their endpoints at the
fast corner in both modes. Skew is the capture clock's latency less the launch clock's, and the
last columns count the endpoints whose slack without the hold cells lies below the routed
repair's 0.185 ns, and how many of those equal clock arrivals would have lifted to it:

.. code-block:: text

   where          cells   ends     skew  lib hold  bare slack  below 0.185  by clock
   SRAM inputs      937    384   -0.088    +0.346      -0.104          380         0
   scan path      1,248  1,352   +0.003    -0.088      +0.161        1,350         6
   other paths      493  1,543   +0.017    -0.103      +0.348          304        25

Clock arrival is not the cause of the hold cells. The SRAM inputs need them for the macros' own
hold time of 0.346 ns, and their clock already comes 0.088 ns early, which helps. The scan path
cells sit on direct Q to SCD connections whose bare slack, 0.161 ns on average, lies just under
the routed repair's 0.185 ns, so most of them come from that margin (``closure-2.rst``,
DR-15). The cause that lies in the flow, a repair that times the fast corner on an extraction
other than sign-off's minimum RC, is left for a later release with its reason there.

Worst paths
-----------

From ``make paths`` (sign-off's own reports for setup and hold, and the crossings timed on
sign-off's parasitics):

.. code-block:: text

   Setup, func, slow
   +1.2067  u_fe.step[0] -> u_fe.product_low[23]                             34 cells, data 6.789, skew -0.143
   +1.2175  u_meas.mul_y_q[9] -> u_meas.u_cmul.u_qq.partial_high[22]         29 cells, data 6.701, skew -0.233
   +1.2191  u_smp.u_ram.u_macro -> u_smp.u_ram.rdata[24]                      A_DOUT 7.010, skew +0.032
   +1.2264  u_smp.u_ram.u_macro -> u_smp.u_ram.rdata[18]                      A_DOUT 7.011, skew +0.038
   +1.2268  u_smp.u_ram.u_macro -> u_smp.u_ram.rdata[9]                       A_DOUT 7.005, skew +0.032

   Hold, func, fast
   +0.1681  u_fft.u_loader.ring_rd_addr[7] -> ring_rd_addr[8]/SCD            skew +0.092
   +0.1733  u_rring_core.config_held_data[6] -> config_held_data[3]/SCD      skew +0.100
   +0.1770  u_fft.g_bank[0].u_bank.write_data[17] -> u_sram.u_macro          lib hold +0.359, skew -0.063

   Hold, shift, fast
   +0.1646  u_rring_node.config_addr[3] -> u_rring_core.config_held_addr[3]  clk_ring 0.454, clk_core 0.594
   +0.1722  u_rring_node.config_addr[4] -> u_rring_core.config_held_addr[4]  skew +0.139

   Crossings, max delay 8.68 ns, func, slow
   +7.2775  u_rring_node.config_data[1] -> u_rring_core.config_held_data[1]  data 1.094
   +7.3585  u_rring_core.status_data[7] -> u_rring_node.status_held_data[7]  data 0.975

What limits each, and what could be tried next:

* The rotator's multiply (``u_fe``) is the worst setup path: 34 cells of multiplier depth in one
  cycle, with its capture flop on a leaf 0.143 ns earlier than the launch. A retimed partial
  product, as the measurement multiplier has, or useful skew on its capture flops would add
  margin. Neither is needed at +1.207 ns.
* The measurement unit's complex multiply (29 cells) loses 0.233 ns to skew: its launch flop is
  clocked at 1.400 ns and its capture flop at 1.166 ns. Useful skew on the capture flops' leaf,
  inserted after the tree, is the next step if slack is needed.
* The sample ring's reads are limited by the SRAM's 7.0 ns clock-to-output at slow. The SRAM's
  0.21 ns early clock already helps them, and nothing in the layout would shorten them further.
* The worst hold paths are direct flop-to-flop scan connections and crossing data held by the
  handshake, each with a skew of 0.09 to 0.14 ns against it, all above the 0.15 ns margin. In
  shift mode the ring node's clk_ring registers launch 0.14 ns before the core side captures,
  because the clk_ring tree's pad is matched to clk_core at the slow corner only.
* The crossings use under 1.1 ns of their 8.68 ns bound.

Closure items
-------------

The first whole sign-off, signoff-1, left eight items. Each came out as follows.

1. Outline in the limits. The specification's limits in ``signoff/mte.limits.toml`` carry the
   RTL-freeze outline as the goal ``die_area_um2`` of at most 2,764,420 um2 (commit 3fb2e82).
   ``signoff lock`` gives ``LOCK PASS`` on them, and the goals group passed 4 of 4 here with
   2,764,419.84 um2. The outline has not changed since.
2. Clean rebuild. The flow changed after route-14, so a clean rebuild now makes route-25 and, with
   the ECO, route-26. It repeats byte for byte: the clean rebuilds of ab03c64 and 36a3822 both
   gave route-25's DEF, since no stage depends on a date, and the thread count is pinned at 4. The
   first clean run, signoff-2, failed on one routing marker, fixed at its cause by the ECO. This
   run is the clean ``make signoff --record``, and it passed with every own check.
3. Fast-corner hold margin. Each chain now starts on a flop outside the placement regions
   (DR-12), and the routed repair aims at what sign-off reads at the fast corner with minimum RC
   (DR-15, DR-16). Hold is +0.168 ns in func and +0.165 ns in shift, over the 0.15 ns margin.
4. Clock skew. The skew came from flops that the move of the SRAM clock pins stranded on the SRAMs'
   leaves (0.22 ns of the 0.420 ns). The SRAM pins now stay on leaves of their own (DR-13), and
   register skew is 0.148 ns at slow. ``closure-2.rst`` has the before and after table with slack
   and hold cells; the tree summary is above.
5. Cell growth. The table is above. Hold cells (2,582) are the third class after repair buffers
   and clock buffers, and clock arrival is the cause of almost none of them.
6. Worst paths. The excerpts and their limits are above.
7. Layout picture. ``doc/layout.png`` (1600 x 2149 px) shows the routed layout with every macro
   named and the bus corridor marked, and ``doc/units.png`` (1600 x 1663 px) the cells coloured by
   unit with the clock tree drawn over them. ``make picture`` draws both from the final database;
   the committed ones are from this run.
8. Surviving mutants. A new bench run, ``stall_wake``, catches three of the four survivors of
   survivors-1 (``survivors-2.rst``). The fourth, control mutant 105 in the measurement unit,
   cannot change any port, and it stays listed with its reason there. The bench has 9 runs and
   took 21 s in this run.
