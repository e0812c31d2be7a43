Run signoff-15: run of record of release 1.6, both layouts SIGNOFF PASS
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 1a5c019 with ``build/``
an empty folder, at four threads, from 09:25. It synthesized the RTL once (40,883 cells), laid out
the base outline (route-124, final DEF MD5 bd70810d...) and the wide derivative (route-125,
92abf6f5...) side by side, both the same as the runs that chose them (``closure-10.rst``), wrote
the hand-off views of both, signed the two configurations off one after the other, ran the own
checks on both layouts and the closure reports, and wrote ``signoff.csv``, whose ``mte`` and
``mte_wide`` rows are new. The target exited 0, every own check and closure report passing.

.. code-block:: text

   SIGNOFF PASS mte: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mte_wide: 30 passed; not applicable: frozen, levels, faults, record

Goals:

.. code-block:: text

   mte       setup_slack_ns 1.2136 (at least 0.8)    hold_slack_ns 0.17103 (at least 0.15)
             power_mw 18.126 (at most 19.62)         bench_wake_search_cycles 42949 (at most 57600)
   mte_wide  setup_slack_ns 1.0991                   hold_slack_ns 0.15636
             power_mw 18.849                         die_area_um2 2.3926e+06 (at most 2.4e+06)
             die_aspect 1.2501 (1.2375 to 1.2625)

Both ``[[rebuilt]]`` checks held the nine committed views equal to those that the run wrote (9 of
9 each), the views having been committed from route-124 and route-125 before the run.
``signoff/pending`` is empty. The mutants check caught 30 of 30 and 19 of 20 control mutants on
both; the survivor is ``u_meas.e_last`` never reset, as before. The rtl check rests 394 of 22,770
compare points on 20,000 random cycles.

Own checks
----------

================================  ====================================  ====================================
check                             base, route-124                       wide derivative, route-125
================================  ====================================  ====================================
scan test                         pass: chains 1757, 1758, 1757, 1758;  pass: chains 1767, 1768, 1767, 1768;
                                  7,030 flops, capture changed 1,359    7,070 flops, capture changed 1,538
                                  (clk_core) and 45 (clk_ring)          (clk_core) and 62 (clk_ring)
four-state reset (RTL, netlist)   pass, 209 core cycles                 pass, 209 core cycles
shift-mode IR drop                0.42% VDD, 0.55% VSS                  0.75% VDD, 0.75% VSS
grid current density              worst 40.2% of the halved limit       worst 32.5% (Metal1 VDD rail)
                                  (Metal1 VDD rail)
clock trunks                      pass (1,797 trunk nets)               pass
spare reach                       pass: 99.86 um, 134 clusters          pass: 97.32 um, 145 clusters
================================  ====================================  ====================================

Sign-off's functional IR drop: 0.117% VDD and 0.085% VSS on the base, 0.130% and 0.092% on the
derivative. Mean clock arrival at the registers (sign-off, shift mode, slow/typical/fast):
clk_core 1.511/0.961/0.645 ns and clk_ring 1.407/0.905/0.626 ns on the base, clk_core
1.716/1.096/0.743 ns and clk_ring 1.496/0.971/0.667 ns on the derivative.

Figures
-------

==========================================  =====================  =====================
figure                                      base, route-124        wide, route-125
==========================================  =====================  =====================
synthesized cells                           40,883                 40,883
setup at slow, func                         +1.214 ns              +1.099 ns
hold at fast, both modes                    +0.171 ns              +0.156 ns
power on the workload at typical            18.126 mW              18.849 mW
cells without taps, fill, macros, spares    50,895                 50,793
their area                                  865,672 um2            880,024 um2
hold cells (named by the repairs)           3,186                  2,569
spare cells                                 2,607                  2,855
register skew at slow (fast)                0.132 ns (0.112 ns)    0.140 ns (0.127 ns)
wire length                                 3,118,280 um           3,032,760 um
==========================================  =====================  =====================

Cells, area and hold cells are ``make cell-growth``'s (without taps, fill, macros and spares);
by the endpoint classes of ``make area-report`` the hold cells are 3,264 and 2,639. Register skew
is ``make clock-report``'s, spare registers left out; both layouts are within release 1.2's
0.15 ns target at slow. The base's spare reach, 99.86 um, lies 0.14 um inside the 100 um reach.

The pictures in ``doc/`` (``layout.png``, ``wide_layout.png`` and their small and unit copies)
come from ``make picture`` and ``make picture VARIANT=wide`` on this run's layouts.
