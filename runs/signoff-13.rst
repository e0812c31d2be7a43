Run signoff-13: run of record of release 1.5, base SIGNOFF PASS, wide derivative SIGNOFF FAIL on two checks
===========================================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 1ea754b with ``build/``
an empty folder, at four threads, from 22:54; both sign-off runs and every own check had ended by 00:15, and the closure reports ran on after it ``make cell-growth`` and ``make area-report`` failed on both layouts: the variant-dependent hold
aim that f7bd179 put into ``flow/config.mk`` broke the Makefile's reading of the repair margins.
The Makefile is mended, and cell-growth's script was rerun on the run's own tables for the figures
below; the area report was not rerun. The gating, power, path and clock reports and the pictures
ran. It synthesized the repaired RTL once
(40,680 cells), laid out the base outline (route-114, final DEF MD5 dea047ff...) and the wide
derivative (route-115, 351268d1...) side by side, wrote the hand-off views of both, signed the
two configurations off one after the other, ran the own checks on both layouts and the closure
reports, and wrote ``signoff.csv``, whose ``mte`` and ``mte_wide`` rows are new; the ``mte_eco1``
rows are release 1.4's record and stay for the ECO configuration at 6766e86. The target exited
non-zero, for the derivative's sign-off and the base's spare reach.

.. code-block:: text

   SIGNOFF PASS mte: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL mte_wide (not signed off): 28 passed; failed: drc, electrical; not applicable:
   frozen, levels, faults, record

The two configurations' goals all passed:

.. code-block:: text

   mte       setup_slack_ns 1.005 (at least 0.8)   hold_slack_ns 0.17292 (at least 0.15)
             power_mw 19.536 (at most 19.62)       bench_wake_search_cycles 42925 (at most 57600)
   mte_wide  setup_slack_ns 1.0741                 hold_slack_ns 0.15809
             power_mw 19.202                       die_area_um2 2.3926e+06 (at most 2.4e+06)
             die_aspect 1.2501 (1.2375 to 1.2625)

Both ``[[rebuilt]]`` checks held the nine committed views equal to those that the run wrote (9 of
9 each), the views having been committed from route-114 and route-115 before the run.

The derivative's failures
-------------------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_fft.g_bank[3].u_bank.u_sram.u_macro/B_CLK
          0.6635 ns (at most 0.5952)
     fail slew/shift/slow_1p08V_125C: the same pin
   FAIL  drc          3 of 4 items passed
     fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um' at (1096.74, 469.24)

The trial runs of route-115 timed slack and power only, so neither showed there. Bank 3's clock
pin is on the bank's north edge at y 469.61 um, and its leaf buffer ``clkbuf_leaf_316_clk_core``
(``sg13g2_buf_1``) stands north of it at (1343.5, 491.4). The spare clock gate
``spare_x08y02b_slgcp_0`` stands south of the bank at (1076.6, 294.8) and joined that leaf net:
the step that joins spare gates measures to each load's instance origin, and the macro's origin is
its south-west corner at (996.48, 332.64). The leaf's wire then runs round the bank. The two M2.b
markers lie on the bank's north edge, but a trial layout without that join (``closure-8.rst``) has
the same two markers, so their cause is elsewhere and not yet found. The base has a spare gate on an SRAM's clock leaf too
(``clknet_leaf_48_clk_core``), which sign-off passed. Keeping spare gates off nets that clock an
SRAM changes both layouts, so it waits for the next layout of both.

Own checks
----------

================================  ====================================  ====================================
check                             base, route-114                       wide derivative, route-115
================================  ====================================  ====================================
scan test                         pass: chains 1735, 1736, 1736, 1736;  pass: chains 1747, 1748, 1748, 1748;
                                  6,943 flops, capture changed 977      6,991 flops, capture changed 1,495
                                  (clk_core) and 51 (clk_ring)          (clk_core) and 44 (clk_ring)
four-state reset (RTL, netlist)   pass, 209 core cycles                 pass
shift-mode IR drop                0.59% VDD, 0.67% VSS                  0.68% VDD, 0.81% VSS
grid current density              worst 28.6% of the halved limit       worst 46.1% (Metal1 VDD rail)
clock trunks                      pass                                  pass
spare reach                       **fail**: 6 hold cells beyond 100     pass: 96.49 um, 150 clusters
                                  um, the farthest 114.27 um
                                  (hold91724), 134 clusters
================================  ====================================  ====================================

Sign-off's functional IR drop: 0.109% VDD and 0.095% VSS on the base, 0.127% and 0.077% on the
derivative. Register skew at slow (``make clock-report``): 0.139 ns on the base.

Figures
-------

==========================================  =====================  =====================
figure                                      base, route-114        wide, route-115
==========================================  =====================  =====================
synthesized cells                           40,680                 40,680
setup at slow, func                         +1.005 ns              +1.074 ns
hold at fast, both modes                    +0.173 ns              +0.158 ns
power on the workload at typical            19.536 mW              19.202 mW
cells without taps, fill, macros, spares    51,131                 48,675
their area                                  859,300 um2            837,748 um2
hold cells (named by the repairs)           4,025                  2,205
spare cells                                 2,607                  2,955
register skew at slow                       0.139 ns               0.139 ns
wire length                                 3,219,240 um           2,838,000 um
==========================================  =====================  =====================

Cells, area and hold cells are ``make cell-growth``'s (without taps, fill, macros and spares). The base's skew is ``make
clock-report``'s, the derivative's the spread of sign-off's register latencies. The pictures in
``doc/`` (``layout.png``, ``wide_layout.png`` and their small and unit copies) come from ``make
picture`` and ``make picture VARIANT=wide`` on this run's layouts.
