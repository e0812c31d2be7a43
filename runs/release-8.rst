Run release-8: release 1.7, both layouts SIGNOFF PASS with the release bars
===========================================================================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 3924af5
with ``build/`` an empty folder, from 18:52 to 21:35. It synthesized the RTL once (41,572 cells),
laid out the base outline (route-128, final DEF MD5 e8a86b7a...) and the wide derivative
(route-132, 1d76c0bf...) side by side, both the same as the runs that chose them
(``closure-11.rst``), wrote the hand-off views of both, ran the whole sign-off of the two
configurations one after the other with the release bars (nothing open in ``signoff/pending``,
figures held to those that ``signoff run ... --record`` had written for the same layouts into
``signoff.csv`` before the run), then the own checks on both layouts and the closure reports.
The target exited 0, every own check and closure report passing.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  lvs          13 of 13 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1782 s
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 31 passed; not applicable: frozen, levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  lvs          13 of 13 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mte_wide: 31 passed; not applicable: frozen, levels, faults

Goals:

.. code-block:: text

   mte       setup_slack_ns 1.0279 (at least 0.8)    hold_slack_ns 0.16863 (at least 0.15)
             power_mw 17.461 (at most 19.62)         bench_wake_search_cycles 42949 (at most 57600)
   mte_wide  setup_slack_ns 0.83079                  hold_slack_ns 0.16565
             power_mw 18.011                         die_area_um2 2.3926e+06 (at most 2.4e+06)
             die_aspect 1.2501 (1.2375 to 1.2625)

The record groups found every recorded figure equal to the value written before the run. The
mutants check caught 30 of 30 and 19 of 20 control mutants on both; the survivor is
``u_meas.e_last`` never reset, as before. The rtl check rests 393 of 22,914 compare points on
20,000 random cycles. Coverage: 98.8% of lines and 97.8% of branches.

Worst setup paths at slow (``make paths``):

.. code-block:: text

   base  +1.0279  u_fe.product_low[0]$_DFF_P_ -> u_fe.q_sum[32]$_DFFE_PP_  (clk_core)
         data 6.980 ns through 42 cells
   wide  +0.8308  u_fft.g_butterfly[1].u_multiplier.twiddle_q[19]$_DFF_P_
                  -> u_fft.g_butterfly[1].u_multiplier.low_q[24]$_DFF_P_  (clk_core)
         data 7.241 ns through 33 cells

Own checks
----------

================================  ====================================  ====================================
check                             base, route-128                       wide derivative, route-132
================================  ====================================  ====================================
scan test                         pass: chains 1770, 1771, 1770, 1771;  pass: chains 1781, 1782, 1781, 1782;
                                  7,082 flops, capture changed 1,198    7,126 flops, capture changed 868
                                  (clk_core) and 27 (clk_ring)          (clk_core) and 51 (clk_ring)
four-state reset (RTL, netlist)   pass, 209 core cycles                 pass, 209 core cycles
shift-mode IR drop                0.42% VDD, 0.43% VSS                  1.08% VDD, 0.65% VSS
grid current density              worst 41.3% of the halved limit       worst 27.0% (Metal1 VDD rail)
                                  (Metal1 VDD rail)
clock trunks                      pass (1,449 trunk nets)               pass (1,330 trunk nets)
spare reach                       pass: 99.63 um, 134 clusters          pass: 96.82 um, 155 clusters
SRAM reads                        pass                                  pass
views (model against flat)        pass: 2,844 port checks, worst        pass: 2,844 port checks, worst
                                  0.1 ps optimistic, 13.7 ps            0.1 ps optimistic, 10.4 ps
                                  pessimistic                           pessimistic
================================  ====================================  ====================================

Sign-off's functional IR drop: 0.127% VDD and 0.078% VSS on the base, 0.123% and 0.086% on the
derivative. Mean clock arrival at the registers (sign-off, slow/typical/fast): clk_core
1.479/0.938/0.625 ns and clk_ring 1.398/0.879/0.598 ns on the base, clk_core 1.443/0.917/0.615 ns
and clk_ring 1.387/0.897/0.613 ns on the derivative.

Figures
-------

==========================================  =====================  =====================
figure                                      base, route-128        wide, route-132
==========================================  =====================  =====================
synthesized cells                           41,572                 41,572
setup at slow, func                         +1.028 ns              +0.831 ns
hold at fast, both modes                    +0.169 ns              +0.166 ns
power on the workload at typical            17.461 mW              18.011 mW
cells without taps, fill, macros, spares    52,117                 51,971
their area                                  875,609 um2            878,489 um2
hold cells (named by the repairs)           4,206                  3,965
spare cells                                 2,612                  3,045
register skew at slow (fast)                0.157 ns (0.126 ns)    0.151 ns (0.113 ns)
wire length                                 3,163,243 um           3,140,512 um
layout check's count                        52.9% (at most 53%)    61.2% (at most 62%)
==========================================  =====================  =====================

Cells, area and hold cells are ``make cell-growth``'s (without taps, fill, macros and spares);
by the endpoint classes of ``make area-report`` the hold cells are 4,259 and 4,026. Register skew
is ``make clock-report``'s, spare registers left out. Both layouts miss release 1.2's 0.15 ns
target at slow: the base by 0.007 ns and the derivative by 0.001 ns. The clock skew ECO's last
pass read 0.115 ns on the base and 0.157 ns on the derivative. On the base the first round ended
at 0.116 ns by its own reading, and once its changes were routed the second round began at
0.171 ns; the second round ended at 0.115 ns, again with buffers put ahead of early leaves, and
the base's flow does not read their routed wires again. A third round that only resizes
(route-133, ``closure-11.rst``) began at 0.162 ns, ended at 0.118 ns and read 0.136 ns at
sign-off. On the derivative the third round began at 0.180 ns and its resizing found no step for
248 early leaves.

The pictures in ``doc/`` (``layout.png``, ``wide_layout.png`` and their small and unit copies)
come from ``make picture`` and ``make picture VARIANT=wide`` in this run.

Not run: the kit's extra design rules on either layout (``drc-extra-1.rst`` has them for
release 1.3), and ``make eco`` (ECO 1's scripts run at commit 6766e86).

The base of release 1.7 is route-133, signed off in run release-9 (``release-9.rst``) after this
run's skew figure; route-132 stays the derivative of the release.
