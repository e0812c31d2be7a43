Run release-10: release 1.8, both layouts SIGNOFF PASS with the release bars
============================================================================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit e59683a
with ``build/`` an empty folder, from 02:13 to 03:57. It synthesized the RTL once (42,910
cells), laid out the base outline (route-138, final DEF MD5 b6eacb53...) and the wide derivative
(route-142, d44dabd2...) side by side, both the same as the runs that chose them
(``closure-12.rst``), wrote the hand-off views of both, ran the whole sign-off of the two
configurations one after the other with the release bars (nothing open in ``signoff/pending``,
figures held to those that ``signoff run ... --record`` had written for the same layouts into
``signoff.csv`` before the run), then the own checks on both layouts and the closure reports.
The target exited 0, every own check and closure report passing.

A first attempt at 54a4bed rebuilt route-138 byte for byte and stopped in the derivative's clock
tree stage, on a placement that no earlier run had built (route-141, DR-61). Commit 229d1f3 mends
the stage, and e59683a adds route-142's views and recorded figures.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  lvs          13 of 13 items passed, 949 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mte: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  lvs          13 of 13 items passed, 800 s
   PASS  drc          3 of 3 items passed, 880 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mte_wide: 30 passed; not applicable: lock, frozen, levels, faults

The checkout stood outside the project's workspace, where sign-off's lock check found no locked
limits to compare (``N/A lock``). The same check, run on the workspace's checkout of e59683a
with the same committed limits files (``signoff run ... --only lock``), passed 3 of 3 items for
the base and 2 of 2 for the derivative.

Goals:

.. code-block:: text

   mte       setup_slack_ns 0.90133 (at least 0.8)   hold_slack_ns 0.16915 (at least 0.15)
             power_mw 18.175 (at most 19.62)         bench_wake_search_cycles 42949 (at most 57600)
   mte_wide  setup_slack_ns 0.87827                  hold_slack_ns 0.16838
             power_mw 17.964                         die_area_um2 2.3926e+06 (at most 2.4e+06)
             die_aspect 1.2501 (1.2375 to 1.2625)

The record groups found every recorded figure equal to the value written before the run. The
mutants check caught 30 of 30 and 19 of 20 control mutants on both; the survivor is
``u_meas.e_last`` never reset, as before. The rtl check rests 393 of 23,187 compare points on
20,000 random cycles. Coverage: 98.8% of lines and 97.8% of branches. Sign-off's DRC ran without
the kit's extra rules (a release of over 10,000 cells) and without density, and LVS held the
SRAMs as the kit's black boxes.

Worst setup paths at slow (``make paths``):

.. code-block:: text

   base  +0.9013  u_meas.mul_x_q[0]$_DFFE_PP0P_ -> u_meas.u_cmul.u_qi.partial_low[24]$_DFFE_PP0P_
                  (clk_core), data 7.052 ns through 32 cells, clock skew -0.241 ns
   wide  +0.8783  u_fft.g_butterfly[1].u_multiplier.twiddle_q[18]$_DFF_P_
                  -> u_fft.g_butterfly[1].u_multiplier.low_q[23]$_DFF_P_  (clk_core)
                  data 7.129 ns through 34 cells, clock skew -0.205 ns

Own checks
----------

================================  ====================================  ====================================
check                             base, route-138                       wide derivative, route-142
================================  ====================================  ====================================
scan test                         pass: chains 1798, 1798, 1798, 1799;  pass: chains 1805, 1805, 1805, 1806;
                                  7,193 flops, capture changed 1,307    7,221 flops, capture changed 1,316
                                  (clk_core) and 54 (clk_ring)          (clk_core) and 27 (clk_ring)
four-state reset (RTL, netlist)   pass, 209 core cycles                 pass, 209 core cycles
shift-mode IR drop                0.63% VDD, 0.60% VSS                  0.63% VDD, 0.66% VSS
grid current density              worst 37.5% of the halved limit       worst 42.8% (Metal1 VDD rail)
                                  (Metal1 VDD rail)
clock trunks                      pass (1,651 trunk nets)               pass (1,391 trunk nets)
spare reach                       pass: 98.49 um, 144 clusters          pass: 96.98 um, 148 clusters
SRAM reads                        pass                                  pass
views (model against flat)        pass: 2,844 port checks, worst        pass: 2,844 port checks, worst
                                  0.1 ps optimistic, 13.8 ps            0.2 ps optimistic, 12.0 ps
                                  pessimistic                           pessimistic
================================  ====================================  ====================================

Sign-off's functional IR drop: 0.100% VDD and 0.085% VSS on the base, 0.102% and 0.087% on the
derivative. Mean clock arrival at the registers (sign-off, slow/typical/fast): clk_core
1.546/0.987/0.664 ns and clk_ring 1.482/0.947/0.649 ns on the base, clk_core 1.549/0.982/0.660 ns
and clk_ring 1.459/0.929/0.645 ns on the derivative.

Figures
-------

==========================================  =====================  =====================
figure                                      base, route-138        wide, route-142
==========================================  =====================  =====================
synthesized cells                           42,910                 42,910
setup at slow, func                         +0.901 ns              +0.878 ns
hold at fast, both modes                    +0.169 ns              +0.168 ns
power on the workload at typical            18.175 mW              17.964 mW
cells without taps, fill, macros, spares    53,645                 53,094
their area                                  895,795 um2            901,105 um2
hold cells (named by the repairs)           4,015                  3,957
spare cells                                 2,817                  2,924
register skew at slow (fast)                0.132 ns (0.082 ns)    0.162 ns (0.103 ns)
wire length                                 3,246,781 um           3,109,520 um
layout check's count                        53.5% (at most 54%)    61.99% (at most 62%)
==========================================  =====================  =====================

Cells, area and hold cells are ``make cell-growth``'s (without taps, fill, macros and spares);
by the endpoint classes of ``make area-report`` the hold cells are 4,120 and 4,049. Register skew
is ``make clock-report``'s, spare registers left out. The derivative misses release 1.2's
0.15 ns target at slow by 0.012 ns; its clock skew ECO's last pass read 0.138 ns and found no
step for 157 early leaves (``closure-12.rst``, DR-54). The layout check's counts are those of
the run's own ``make check-layout``, which prints the derivative's 61.99% as 62.0%. Both worst setup paths take a launch clock later than
the capture clock by about 0.2 ns, the skew ECO's delay cells among them.

The pictures in ``doc/`` (``layout.png``, ``wide_layout.png`` and their small and unit copies)
come from ``make picture`` and ``make picture VARIANT=wide`` in this run.

Not run: the kit's extra design rules on either layout (``drc-extra-1.rst`` has them for
release 1.3), and ``make eco`` (ECO 1's scripts run at commit 6766e86).
