Run signoff-4: run of record of route-38, SIGNOFF PASS
======================================================

Route-38 was the first gated layout to pass a whole sign-off. Release 1.1 is route-39, which
differs from it only in the repair after routing (``closure-3.rst``); its run of record is
``signoff-5.rst``. This record stays because route-39's runs point to its analyses.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=4`` ran in a clean checkout of commit d7f3693 with
``build/`` an empty folder. It rebuilt synthesis, the layout to GDS (route-38 of
``closure-3.rst``, final DEF MD5 8d5c4ca1...) and the hand-off views, ran the whole sign-off in
both modes, then the project's own checks and the closure reports on the same layout. Sign-off
took 12.4 minutes, and the whole target 57, of which the hold-cell table of ``make cell-growth``
took 30. It wrote ``signoff.csv``.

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

The bench group ran the locked testbench of release 1.0, with its locked cases, on the gated RTL
and netlist. The lock group found the checkout's locked files equal to the locked limits.

Slack by mode and corner, in ns (slow with maximum RC, fast with minimum RC, 5% OCV and the 4%
aging derate on every cell), beside release 1.0's run of record, signoff-3:

=====  ===============  =========  ========  ===================
mode   corner           setup      hold      signoff-3
=====  ===============  =========  ========  ===================
func   slow_1p08V_125C  +0.901     +0.506    +1.207 / +0.488
func   typ_1p20V_25C    +2.899     +0.331    +2.547 / +0.303
func   fast_1p32V_m40C  +3.310     +0.192    +3.047 / +0.168
shift  slow_1p08V_125C  +15.152    +0.506    +17.957 / +0.488
shift  typ_1p20V_25C    +18.492    +0.331    +18.568 / +0.303
shift  fast_1p32V_m40C  +18.894    +0.192    +18.786 / +0.165
=====  ===============  =========  ========  ===================

Shift setup at slow now ends at a clock gate's test enable: ``scan_en`` reaches all 561 gates,
and the worst, ``clockgate$_314/SCE``, keeps 15.15 ns of the 40 ns shift cycle.

Other figures: 38,998 synthesized cells, 54,596 placed cells with 857,081 um2 of cell area
(55.8% of the core with the macros), die 1406.40 x 1965.60 um (2,764,419.84 um2 against the
2,764,420 of the outline goal), clock latency at slow 1.367 ns (clk_core) and 1.464 ns (clk_ring),
register skew 0.179 ns, port skew 0.093 ns, worst clock slew 104.2 ps at typical, worst data slew
0.7993 ns at slow against 0.8 ns (``rebuffer6874/A``), power 19.62 mW at the typical corner on the
workload (6.00 mW of it in the clock tree), static IR drop 0.1125% (VDD) and 0.088% (VSS), wire
length 2.91 m, no routing, DRC, LVS or antenna fault.

Notes that the run printed and that matter for reading it:

* Crossings and equivalence take scan_en and scan_in as 0, so the chains are left to the
  project's scan test. The shift-mode reset entry stands on its reason alone.
* The RTL-to-netlist proof is not complete: 390 of 21,183 compare points, all in the rotator's
  multiplier ``u_fe.product_high``, rest on 20,000 random cycles.
* One control mutant survives, 107 in ``rtl/loop_search.sv`` (``survivors-3.rst``).
* Power comes from an activity simulated without cell delays, so glitch power is left out.
* The kit's extra DRC rules and the density rules were not run, as sign-off leaves them out above
  10,000 cells, and the SRAMs are black boxes to DRC and LVS.

Own checks on the same layout
-----------------------------

``make -k own-checks`` passed every check:

* Scan test: each of the four chains (1586, 1586, 1586 and 1587 flops, 0.06% apart) shifted
  through in the stitched order with every clock gate open, then one capture on clk_core alone
  (6,345 flops compared, 1,297 changed, 0 mismatches against the functional-mode simulation, 0
  unknown) and one on clk_ring alone (31 changed, 0 mismatches, no held flop changed).
* Four-state reset: no control output unknown after either reset, on the RTL and on the netlist
  (209 core cycles each).
* Shift-mode IR drop: 0.37% on VDD and 0.37% on VSS, with all 6,345 flops' activity found in the
  design.
* Grid current density: worst 44.6% of the halved DC limit (Metal1 of VDD at functional
  activity), every via at 11.6% or less.
* Clock trunks: 642 trunk nets and 997 leaf nets; every trunk net on Metal4 and Metal5 at 0.4 um,
  none below a leaf net of its tree.
* SRAM read registers: every read flop within 46 um of its DOUT pin, no register on an SRAM's
  clock net.

Clock tree
----------

From ``make clock-report`` on sign-off's parasitics (register clock pins, midway between early
and late arrival, in ns):

.. code-block:: text

   clock     corner   sinks      min      max     mean     skew
   clk_core    slow    5947    1.268    1.446    1.367    0.179
   clk_core    fast    5947    0.538    0.631    0.584    0.093
   clk_ring    slow     400    1.431    1.494    1.464    0.063
   clk_ring    fast     400    0.607    0.672    0.623    0.065

   group                                 corner  sinks     min     max    mean  spread
   clk_core SRAM clock pins                slow     12   1.019   1.351   1.241   0.332
   clk_core SRAM read registers            slow    288   1.309   1.446   1.372   0.137
   clk_core transform band flops           slow   2566   1.274   1.445   1.373   0.171
   clk_core south band flops               slow   1792   1.301   1.446   1.370   0.146
   clk_core crossing synchronizers         slow      6   1.375   1.390   1.382   0.014
   clk_ring crossing synchronizers         slow      6   1.457   1.460   1.459   0.004

   clk_core         tree cells  buffer 1006 gate 561
   clk_core        sink levels  4:4 5:8 6:4406 7:1541
   clk_core         trunk nets  623 nets, 50971 um, 623 with a non-default rule
   clk_core  clock gates, slow  561 at levels 2-7, clock pin at 0.399 to 1.216 ns
   clk_ring         tree cells  buffer 67 pad 3
   clk_ring      padding, slow  3 x buf_8 at levels 1-4, 0.650 ns (0.060 to 0.710)

``make clock-report`` of commit e5e2585, run again on this run's layout and parasitics, adds the
distance from each gate to the registers behind it (Manhattan, gate centre to register centre):

.. code-block:: text

   gates with registers behind them                    561
   registers behind a gate                             4726
   register distance, median and mean                  26.3, 78.5
   registers within 50 / 100 / 200 um                  74.4% / 83.5% / 88.3%
   farthest register of a gate, median                 38.4
   gates whose registers lie within 50 / 100 / 200 um  71.5% / 93.9% / 98.4%

   gate                                      registers  farthest um
   u_fe.u_rotator_gate.u_cell                       48        260.1
   clockgate$_242                                    8        263.0
   clockgate$_27                                     8        310.3
   clockgate$_246                                    9        682.7
   u_fft.u_clock_gate.u_cell                       716        929.0

No step of the flow places the gates by a rule of its own: the placer sets each one by its
connections, between its enable's driver and its registers, and the tree builder puts a buffer
or a small tree behind it. The two gates of the RTL drive whole units through trees of their own,
and ``clockgate$_246`` carries the clk_core scan lockup latch, which the stitch hangs on the clock
of the chain's last clk_core flop and places at the domain boundary, 680 um away.

The earliest clk_core sinks are the scan lockup latch (1.268 ns) and the rotator's product flops
on one leaf (1.274 ns); the latest are a leaf of the report queue and the read flops of transform
bank 2 (1.446 ns). The single-port SRAMs are clocked about 0.3 ns before their read flops, as
DR-21 intends; the largest such skew is 0.385 ns, at the channel estimates SRAM, whose inputs
keep 6.9 ns of setup. The clk_ring pad is three ``sg13g2_buf_8``: the flow's own routed report
finds no slew, capacitance or fanout violation, and sign-off's slew check finds no clock pin over
its limit.

Cell growth
-----------

From ``make cell-growth``: synthesis gives 38,439 standard cells besides its 559 clock gates,
which the script lists as new at the floorplan (sign-off's count with them is 38,998), and the
routed layout 54,596 without taps, fill and macros (+42.0% in cells, +40.0% in area). Cells added, net of removals:

.. code-block:: text

   class                                  floorplan  placement    CTS  post-CTS  global rt.  detailed rt.   total
   clock buffers and inverters                                  1,076                                       1,076
   hold delay cells                                                      4,672         512         1,401    6,585
   setup, slew and capacitance buffers          635      6,310                         378                  7,323
   port buffers                                            340                                                340
   tie cells                                  3,923     -1,951                                              1,972
   antenna diodes                                                                        5            13       18
   scan lockup latches                                       2                                                  2
   logic from synthesis                        -687     -1,031                                             -1,718
   other (the 559 gates from synthesis)         559                                                           559

Against release 1.0 (signoff-3): 1,053 fewer cells in all and 4,640 um2 more area. Synthesis
gives 5,376 fewer cells by sign-off's count (38,998 against 44,374), since a gate replaces the
multiplexers of up to eight registers, and 4,003 more hold cells stand in the layout (6,585 against 2,582). The hold cells by where they sit:

.. code-block:: text

   where            cells   area um2   ends   bare slack  below 0  below 0.2  by clock
   SRAM inputs        986     13,202    480       -0.084      354        478         1
   scan path         4886     42,604   5054       +0.168       20      5028        14
   other paths        746      7,161   7586       +0.880       22        655        23

The SRAM inputs need theirs for the macros' own hold time. The scan path cells, 4,886 against
1,248 in release 1.0, come from the repair margins: the scan hops' bare slack is +0.168 ns on
average, above the 0.15 ns margin but below the 0.2 ns that the repair before routing now aims at
(DR-19), and clock arrival is the cause of 14 of them. That aim was raised from 0.1 ns because
hops between registers behind different gates lost up to 0.04 ns in detailed routing, which the
routed repair could not win back among crowded wires (route-30, ``closure-3.rst``). They cost
about 43,000 um2, and they switch only when their flop's output does.

Worst paths
-----------

From ``make paths`` (sign-off's own reports for setup and hold, and the crossings timed on
sign-off's parasitics):

.. code-block:: text

   Setup, func, slow
   +0.9012  u_fft.g_butterfly[0].u_multiplier.twiddle_q[31] -> high_q[23]     39 cells, data 7.148, skew -0.163
   +0.9775  u_fft.g_butterfly[0].u_multiplier.operand_q[1] -> high_i[23]      33 cells, data 7.108, skew -0.130
   +0.9817  u_meas.mul_x_i[3] -> u_meas.u_cmul.u_iq.partial_low[22]           36 cells, data 6.986, skew -0.223

   Hold, func, fast
   +0.1924  u_fft.g_bank[0].u_bank.write_data[1] -> u_sram.u_macro            lib hold +0.368, skew +0.097
   +0.1936  u_sched.u_search.best_metric[6] -> u_fft.u_loader.held_sample[1]  skew +0.081
   +0.1949  dsp_sleep_count[17] -> u_sched.u_wake.count_port[17]              skew +0.068

   Hold, shift, fast
   +0.1924  u_fft.g_bank[0].u_bank.write_data[1] -> u_sram.u_macro            as in func
   +0.1949  scan_en -> u_fft.g_butterfly[1].u_multiplier.low_q[20]            skew +0.071

   Crossings, max delay 8.68 ns, func, slow
   +7.4506  u_rring_node.config_data[1] -> u_rring_core.config_held_data[1]   data 0.910
   +7.3666  u_rring_core.status_addr[2] -> u_rring_node.status_held_addr[2]   data 0.975

``make paths`` of commit b36d4a2, run again on this run's layout and parasitics, adds the hold
paths between the two clocks in shift mode, where both come from one tester edge and the
clk_ring pad sets their skew:

.. code-block:: text

   Hold from clk_ring to clk_core, shift, fast
   +0.2380  u_rring_node.config_req -> u_rring_core.u_config_req_sync.stage1  skew +0.034
   +0.2382  u_rring_node.config_data[3] -> u_rring_core.config_held_data[3]   skew +0.057

   Hold from clk_core to clk_ring, shift, fast
   +0.2199  u_rring_core.config_ack -> u_rring_node.u_config_ack_sync.stage1  skew +0.119
   +0.2211  u_rring_core.status_addr[1] -> u_rring_node.status_held_addr[1]   skew +0.118

What limits each:

* Setup is limited by the transform's multipliers behind the RTL's transform gate, which the
  clock gates of release 1.1 did not change: 7.1 ns of data in 33 to 39 cells, with the capture
  flop 0.13 to 0.16 ns earlier than the launch. On the same endpoint release 1.0 had 6.75 ns of
  data and +1.2875 ns. Synthesis of the gated netlist built the multiplier with 0.40 ns more
  delay, and the placer set it among more hold cells; the skew is the same. The measurement
  unit's complex multiply loses 0.22 ns to skew between leaves.
* Hold is limited by a transform bank's write data (the macro's 0.368 ns hold time) and by direct
  connections with 0.07 to 0.11 ns of capture-after-launch skew, all above the 0.15 ns margin.
* The crossings use under 1.0 ns of their 8.68 ns bound. In shift mode the clk_ring tree, with
  its three ``buf_8`` pads, arrives 0.04 ns after clk_core at fast, so hold from ring to core
  keeps +0.238 ns and from core to ring +0.220 ns, both above the 0.15 ns margin.

Clock gates
-----------

From ``make gating-report`` (clock-gating setup and hold at each gate's enable pin, sign-off's
parasitics, both modes):

.. code-block:: text

   mode   corner  check  gates  worst slack, ns  under 0.15 ns
   func   slow    setup    561           +1.565              0
   func   slow    hold     561           +0.653              0
   func   fast    setup    561           +3.343              0
   func   fast    hold     561           +0.228              0
   shift  slow    setup    561          +32.884              0
   shift  slow    hold     561           +0.653              0
   shift  fast    setup    561          +34.662              0
   shift  fast    hold     561           +0.228              0

   func slow setup +1.565 ns: u_sched.u_wake.remainder[1] -> clockgate$_532/GATE
   func fast hold  +0.228 ns: u_meas.active[5] -> clockgate$_521/GATE
   func fast setup +3.343 ns: dsp_report_ready -> clockgate$_93/GATE

The worst enable setup runs from the wake timer's remainder, a flop behind another gate clocked
at 1.477 ns, through a 35-cell ripple compare (5.7 ns) to the gates of the wake counters. The
gate's clock pin is at 0.988 ns, a gate and a buffer ahead of the flops that launch, and the
latch closes at the rising edge, so the enable loses that 0.49 ns of the cycle. The worst enable
hold is a measurement slot's active flag, which drives the gate of the same slot's registers
directly.

Power
-----

From ``make power-report``, whose whole output is ``signoff-4-power.txt`` (generated, with each
gate's registers and enable duty): 19.62 mW, of which registers 7.71, clock tree 6.00 (above the
gates 4.85, the 561 gates 0.95, behind the gates 0.21), SRAMs 3.05 and logic 2.85 mW. Release 1.0
took 38.24 mW. The comparison by class, unit and register group is in ``power-1.rst``.

Views
-----

``make views`` compared every timing model with the block timed flat on the same parasitics:
the worst model is 0.1 ps optimistic and 13.2 ps pessimistic, within the stated tolerance. Each
corner's model is written in a session that reads only that corner's libraries.
