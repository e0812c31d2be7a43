Run signoff-8: the run of record of route-86, SIGNOFF PASS
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 89c287b with ``build/``
an empty folder. It rebuilt synthesis, the layout to GDS (route-86 of ``closure-5.rst``, final DEF
MD5 3543637b..., the same as the run that chose it) and the hand-off views, ran the whole sign-off
in both modes, then the project's own checks and the closure reports on the same layout, and
wrote ``signoff.csv`` (commit 1f95f98). Every step passed, and the target exited 0.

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
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS mte: 30 passed; not applicable: frozen, levels, faults, record

   figures: bench_transform_cycles=332 bench_wake_search_cycles=42909 bench_wake_offsets=64
   synth_cells=38998 die_area_um2=2.7644e+06 core_area_um2=2.6934e+06 cell_area_um2=7.9351e+05
   wire_length_um=2.9089e+06 power_mw=19.285 period_ns=8.6806 setup_slack_ns=1.0378
   hold_slack_ns=0.15962 timed_endpoints=42558 exceptions=15 excepted_endpoints=78
   max_delays_ns=8.68

Slack by mode and corner, in ns (slow with maximum RC, fast with minimum RC, 5% OCV and the 4%
aging derate on every cell), beside route-77's run of record, signoff-7:

=====  ===============  =========  ========  ===================
mode   corner           setup      hold      signoff-7
=====  ===============  =========  ========  ===================
func   slow_1p08V_125C  +1.038     +0.468    +1.118 / +0.450
func   typ_1p20V_25C    +2.952     +0.279    +2.851 / +0.284
func   fast_1p32V_m40C  +3.293     +0.160    +3.259 / +0.158
shift  slow_1p08V_125C  +15.547    +0.468    +15.051 / +0.450
shift  typ_1p20V_25C    +18.681    +0.279    +18.444 / +0.284
shift  fast_1p32V_m40C  +18.861    +0.160    +18.827 / +0.158
=====  ===============  =========  ========  ===================

Other figures: 38,998 synthesized cells (37,778 logic cells by sign-off's size check, buffers and
ties aside), 46,713 placed cells with 793,510 um2 of cell area (53.4% of the core with the macros,
against 53.7% on route-77), die 1406.40 x 1965.60 um (2,764,419.84 um2), clock latency at slow
1.389 ns (clk_core) and 1.412 ns (clk_ring), at typical 0.885 and 0.905 ns, at fast 0.593 and
0.623 ns (sign-off's means), register skew 0.141 ns at slow, 0.144 ns at typical and 0.142 ns at
fast (sign-off's clk_core sink latencies), port register skew at most 0.084 ns (0.059 ns in func mode), worst clock slew
133.7 ps at typical, worst data slew 0.7059 ns at slow against 0.8 ns (``_37477_/B``), worst
output port +2.826 ns at slow (``dsp_report_data[8]``), power 19.285 mW at the typical corner on
the workload (6.01 mW of it in the clock tree), static IR drop 0.101% (VDD) and 0.093% (VSS),
wire length 2.91 m, no routing, DRC, LVS or antenna fault.

Notes that the run printed and that matter for reading it are those of ``signoff-7.rst``:
crossings and equivalence take scan_en and scan_in as 0; 385 of 21,183 compare points of the
RTL proof, all in the rotator's multiplier, rest on 20,000 random cycles; control mutant 107
survives; power leaves glitches out; the kit's extra DRC and density rules are not run above
10,000 cells, and the SRAMs are black boxes to DRC and LVS; nets with a non-default rule were held
to the LEF's spacing.

Own checks on the same layout
-----------------------------

``make -k own-checks`` passed every check:

* Scan test: chains of 1586, 1586, 1586 and 1587 flops (0.06% apart) shifted through in the order
  of the stitch after the tree, then one capture on clk_core alone (6,345 flops compared, 879
  changed, 0 mismatches, 0 unknown) and one on clk_ring alone (40 changed, 0 mismatches, no held
  flop changed).
* Four-state reset: no control output unknown after either reset, on the RTL and on the netlist
  (209 core cycles each).
* Shift-mode IR drop: 0.46% on VDD and 0.37% on VSS, with all 6,345 flops' activity found.
* Grid current density: worst 32.0% of the halved DC limit (Metal1 of VSS at functional
  activity).
* Clock trunks: 1,133 trunk nets and 969 leaf nets, every trunk net on Metal4 and Metal5 at 0.4 um.
  The trunk nets are 352 more than on route-77 because each of the clock skew ECO's buffers
  drives a net of its own under the trunk rule.
* SRAM read registers: every read flop within 46.7 um of its DOUT pin, no buffer on a DOUT net and
  no register on an SRAM's clock net.

Cells and area, before and after
--------------------------------

From ``make area-report`` (``scripts/cell_classes.py``) on route-86, beside route-77
(``signoff-7.rst``) and route-39 (``area-1.rst``), without taps, fill and macros:

.. code-block:: text

   class                           route-39            route-77            route-86
                                   cells       um2     cells       um2     cells       um2
   logic from synthesis           36,717   691,502    37,144   693,357    37,144   693,322
   clock tree buffers              1,076    14,346     1,169    15,119     1,539    17,420
   clock gates                       561    17,304       561    17,304       561    17,304
   hold cells                      6,619    62,967     1,772    20,015     1,894    20,481
   setup and electrical buffers    7,294    54,040     6,053    49,386     4,520    37,266
   port buffers                      339     2,469       352     2,595       342     2,520
   ties                            1,974    14,327       699     5,073       699     5,073
   antenna diodes                     18        98        10        54        12        65
   scan lockup latches                 2        58         2        58         2        58
   other                               0         0        22       176         0         0
   total                          54,600   857,112    47,784   803,137    46,713   793,510

The clock tree buffers hold the clock skew ECO's 387 buffers ahead of clock cells (22 on
route-77, which the report then counted under other). ``make cell-growth`` counts 1,833 hold
delay cells by the stage that made them (882 after the tree, 403 on the global routes, 548 after
detailed routing); the area report's 1,894 counts every repeater whose worst endpoint is a hold
endpoint.

Setup and electrical buffers by the stage that made them: floorplan repair 436 inverters,
placement repair 3,870 (``load_slew`` 3,703, ``fanout`` 162, ``wire`` 5), after the tree 180,
global routes none, detailed route 34. The stage logs show the trims: the placement repair
inserted 5,190 buffers and the trim took 1,116 out; the repair after the scan stitch inserted
1,032 and the trim took 991 out. The logs' first "Removed 2034 buffers" and "Removed 1954
buffers" are the trims' first batches, which broke a bound and were taken back. By what they
serve at slow on sign-off's parasitics: 2,975 for fanout, 428 for slew or capacitance, 1,108 on
paths with 0.5 ns or more of slack that serve no limit by the report's estimate (median slack
through them 6.1 ns; 347 of them would lie between 0.64 and 0.8 ns without their buffer), 9 on no
setup path.

Hold cells by path class (fast corner, both modes; bare slack leaves out the hold cells' delay):

.. code-block:: text

   class                             ends   cells  per end  bare mean  bare worst   route-77 cells
   SRAM inputs                        389     803     2.06     -0.089      -0.308              876
   scan hops, one clock leaf            0       0        -          -           -                0
   scan hops, one gate, two leaves     71      70     0.99     +0.149      +0.081               46
   scan hops, two gates               289     314     1.09     +0.144      +0.054              247
   functional, flop D                 365     359     0.98     +0.147      +0.070              233
   functional, ports                  276     343     1.24     +0.003      -0.053              366
   functional, other pins           1,286       5     0.00     +0.622      +0.029                4

The SRAM inputs keep about two cells each, mostly ``dlygate4sd3_1`` (417), for the macros' 0.34
ns of hold at fast; 318 of their 389 endpoints fail hold without their cells.

Clock tree
----------

From ``make clock-report`` on sign-off's parasitics (register clock pins, midway between early
and late arrival, in ns):

.. code-block:: text

   clock     corner   sinks      min      max     mean     skew
   clk_core    slow    5947    1.321    1.462    1.389    0.141
   clk_core    fast    5947    0.535    0.677    0.593    0.142
   clk_ring    slow     400    1.380    1.431    1.412    0.052
   clk_ring    fast     400    0.594    0.653    0.623    0.059

   clk_core   sink levels  4:4 6:2595 7:3045 8:287 9:28
   clk_core   tree cells   buffer 1465 gate 561
   clk_core   trunk nets   1110 nets, 58329 um, 1110 with a non-default rule
   clk_core   clock gates, slow  561 at levels 2-7, clock pin at 0.380 to 1.288 ns

The clock skew ECO read 0.256 ns at slow on the routed wires and ended at 0.130 ns after two
rounds, with 387 buffers ahead of clock cells and 622 steps in all. Registers lie 29.8 um from
their gate at the median; 92.7% of the gates have all their registers within 100 um.

Worst paths
-----------

From ``make paths``:

.. code-block:: text

   Setup, func, slow
   +1.0378  u_fe.product_low[1] -> u_fe.q_sum[32]                            39 cells, data 6.955, skew -0.220
   +1.0498  u_fft.g_butterfly[1].u_multiplier.twiddle_q[24] -> high_q[23]    30 cells, data 6.935, skew -0.231
   +1.0713  u_fft.g_butterfly[1].u_multiplier.operand_q[3] -> low_i[23]      33 cells, data 6.991, skew -0.186

   Hold, func and shift, fast
   +0.1596  u_smp.u_ram.rdata[25] -> u_fe.q_sum[20]                          skew +0.101
   +0.1598  u_sched.u_timebase.tb_spos[1] -> u_fe.smp_spos[1]                skew +0.125

   Hold from clk_ring to clk_core, shift, fast
   +0.2031  u_rring_node.config_req -> u_rring_core.u_config_req_sync.stage1
   Hold from clk_core to clk_ring, shift, fast
   +0.1605  u_rring_core.core_ready -> u_rring_node.u_core_ready_sync.stage1

Setup is limited by the rotator's product sum and the transform's multipliers, with the capture
flop 0.19 to 0.23 ns earlier than the launch; hold by direct connections with 0.10 to 0.13 ns of
capture-after-launch skew. The crossings use at most 1.29 ns of their 8.68 ns bound.

Clock gates
-----------

From ``make gating-report``: worst enable setup +1.346 ns (func, slow, the wake timer's remainder
to ``clockgate$_532``), worst enable hold +0.695 ns at slow; none under 0.15 ns in either mode.

Power
-----

From ``make power-report``, whose whole output is ``signoff-8-power.txt`` (generated): 19.28 mW,
of which registers 7.78, clock tree 6.01 (above the gates 4.84, the 561 gates 0.95, behind the
gates 0.22), SRAMs 3.05 and logic 2.44 mW, against route-77's 19.46 mW (registers 7.77, clock tree
6.14, SRAMs 3.05, logic 2.49).

Views
-----

``make views`` compared every timing model with the block timed flat on the same parasitics: the
worst model is 0.1 ps optimistic and 11.9 ps pessimistic, within the check's limits, and the
abstract and constraints checks passed. The committed text views equal the ones built here
(sign-off's ``rebuilt``, 9 of 9).
