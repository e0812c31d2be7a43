Run signoff-14: run of record of release 1.5, both layouts SIGNOFF PASS
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit bc8f5b7 with ``build/``
an empty folder, at four threads, from 03:18; both sign-off runs and every own check had ended by
04:59, and the closure reports ran on after them. It synthesized the repaired RTL once (40,680
cells), laid out the base outline (route-116, final DEF MD5 a110c1f0...) and the wide derivative
(route-118, 28ade761...) side by side, both the same as the runs that chose them
(``closure-9.rst``), wrote the hand-off views of both, signed the two configurations off one after
the other, ran the own checks on both layouts and the closure reports, and wrote ``signoff.csv``,
whose ``mte`` and ``mte_wide`` rows are new; the ``mte_eco1`` rows are release 1.4's record and
stay for the ECO configuration at 6766e86.The target exited 0, every own check and
closure report passing.

.. code-block:: text

   SIGNOFF PASS mte: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mte_wide: 30 passed; not applicable: frozen, levels, faults, record

Goals:

.. code-block:: text

   mte       setup_slack_ns 0.97334 (at least 0.8)   hold_slack_ns 0.1776 (at least 0.15)
             power_mw 19.62 (at most 19.62; 19.6195 in the figures)
             bench_wake_search_cycles 42925 (at most 57600)
   mte_wide  setup_slack_ns 0.901                    hold_slack_ns 0.15366
             power_mw 19.562                         die_area_um2 2.3926e+06 (at most 2.4e+06)
             die_aspect 1.2501 (1.2375 to 1.2625)

Both ``[[rebuilt]]`` checks held the nine committed views equal to those that the run wrote (9 of
9 each), the views having been committed from route-116 and route-118 before the run.
``signoff/pending`` is empty. The mutants check caught 30 of 30 and 19 of 20 control mutants on
both; the survivor is ``u_meas.e_last`` never reset, as before.

Own checks
----------

================================  ====================================  ====================================
check                             base, route-116                       wide derivative, route-118
================================  ====================================  ====================================
scan test                         pass: chains 1736, 1737, 1737, 1737;  pass: chains 1747, 1748, 1748, 1748;
                                  6,947 flops, capture changed 891      6,991 flops, capture changed 1,070
                                  (clk_core) and 35 (clk_ring)          (clk_core) and 46 (clk_ring)
four-state reset (RTL, netlist)   pass, 209 core cycles                 pass, 209 core cycles
shift-mode IR drop                0.51% VDD, 0.64% VSS                  0.69% VDD, 0.79% VSS
grid current density              worst 35.4% of the halved limit       worst 38.9% (Metal1 VDD rail)
                                  (Metal1 VDD rail)
clock trunks                      pass                                  pass (1,339 trunk nets)
spare reach                       pass: 98.66 um, 136 clusters          pass: 97.49 um, 150 clusters
================================  ====================================  ====================================

Sign-off's functional IR drop: 0.121% VDD and 0.106% VSS on the base, 0.123% and 0.081% on the
derivative. Mean clock arrival at the registers (sign-off, shift mode, slow/typical/fast):
clk_core 1.631/1.024/0.674 ns and clk_ring 1.526/0.961/0.653 ns on the base, clk_core
1.655/1.034/0.683 ns and clk_ring 1.562/0.982/0.674 ns on the derivative.

Figures
-------

==========================================  =====================  =====================
figure                                      base, route-116        wide, route-118
==========================================  =====================  =====================
synthesized cells                           40,680                 40,680
setup at slow, func                         +0.973 ns              +0.901 ns
hold at fast, both modes                    +0.178 ns              +0.154 ns
power on the workload at typical            19.620 mW              19.562 mW
cells without taps, fill, macros, spares    51,396                 48,727
their area                                  860,349 um2            838,276 um2
hold cells (named by the repairs)           4,117                  2,128
spare cells                                 2,648                  2,955
register skew at slow (fast)                0.163 ns (0.144 ns)    0.130 ns (0.115 ns)
wire length                                 3,227,550 um           2,838,680 um
==========================================  =====================  =====================

Cells, area and hold cells are ``make cell-growth``'s (without taps, fill, macros and spares);
by the endpoint classes of the same report the hold cells are 4,162 and 2,192. Register skew is
``make clock-report``'s, spare registers left out. The base's 0.163 ns at slow is over release
1.2's 0.15 ns target and stays a listed miss: the clock skew ECO's last pass read 0.110 ns on its
own parasitics, as on route-114, whose report read 0.139 ns; the cause of the larger difference
is not found. The base's power, 19.6195 mW in the figures, lies 0.0005 mW inside its goal.

The pictures in ``doc/`` (``layout.png``, ``wide_layout.png`` and their small and unit copies)
come from ``make picture`` and ``make picture VARIANT=wide`` on this run's layouts.
