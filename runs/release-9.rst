Run release-9: the base of release 1.7, SIGNOFF PASS with the release bars
==========================================================================

Run release-8 signed off route-128 and route-132, but the base's register skew read 0.157 ns at
slow, over release 1.2's 0.15 ns target. Commit c404af3 gives the base the third round of the
clock skew ECO that the derivative runs, with route-133's views and its figures recorded
beforehand in ``signoff.csv`` (``closure-11.rst``, DR-54). This run took the base half of ``make
signoff`` in a clean checkout of c404af3 with ``build/`` an empty folder, at four threads, from
22:03 to 23:10, and rebuilt the derivative's layout beside it for comparison:

.. code-block:: text

   make grade build/synth/mte.v bench-source
   make -j 2 signoff-layouts
   make place-timing check-layout
   make place-timing check-layout VARIANT=wide
   make views
   signoff run signoff/mte.toml --release
   make -k own-checks
   make -k clock-report cell-growth area-report paths gating-report power-report picture

Every step exited 0. The final DEFs are route-133's (MD5 ce568224...) and route-132's
(1d76c0bf..., that of release-8 byte for byte), so release-8's sign-off of the derivative stands
for this commit; the derivative's sign-off, own checks and closure reports were not run again.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 31 passed; not applicable: frozen, levels, faults

   mte  setup_slack_ns 1.0255 (at least 0.8)   hold_slack_ns 0.16906 (at least 0.15)
        power_mw 17.443 (at most 19.62)        bench_wake_search_cycles 42949 (at most 57600)

The mutants check caught 30 of 30 and 19 of 20 control mutants; the survivor is ``u_meas.e_last``
never reset, as before. The rtl check rests 393 of 22,914 compare points on 20,000 random cycles.
Sign-off's DRC ran 590 rules with no marker (density not checked, as always), and LVS held the
SRAMs as the kit's black boxes.

Worst setup path at slow (``make paths``):

.. code-block:: text

   +1.0255  u_fe.product_low[0]$_DFF_P_ -> u_fe.q_sum[32]$_DFFE_PP_  (clk_core)
            data 6.983 ns through 42 cells

Own checks and figures
----------------------

==========================================  ======================================
check or figure                             base, route-133
==========================================  ======================================
scan test                                   pass: chains 1770, 1771, 1770, 1771;
                                            7,082 flops, capture changed 1,198
                                            (clk_core) and 27 (clk_ring)
four-state reset (RTL, netlist)             pass, 209 core cycles
shift-mode IR drop                          0.42% VDD, 0.43% VSS
functional IR drop (sign-off)               0.127% VDD, 0.078% VSS
grid current density                        worst 41.2% of the halved limit
                                            (Metal1 VDD rail)
clock trunks                                pass (1,449 trunk nets)
spare reach                                 pass: 99.04 um, 134 clusters
SRAM reads, views                           pass; model 0.1 ps optimistic and 13.6 ps
                                            pessimistic at worst (2,844 port checks)
register skew at slow (fast)                0.136 ns (0.124 ns)
cells without taps, fill, macros, spares    51,222 (869,306 um2)
hold cells (named by the repairs)           3,311 (3,364 by endpoint classes)
spare cells                                 2,612
wire length                                 3,150,245 um
layout check's count                        52.9% (at most 53%)
mean clock arrival, slow/typical/fast       clk_core 1.478/0.938/0.625 ns,
                                            clk_ring 1.398/0.879/0.598 ns
==========================================  ======================================

Against route-128 the third round changed setup by -0.002 ns, hold by +0.0004 ns and power by
-0.018 mW, and the routed repair after it named 895 fewer hold cells.

The base's pictures in ``doc/`` (``layout.png``, ``layout_small.png``, ``units.png``) are this
run's; the derivative's are release-8's.

Not run: the kit's extra design rules, ``make eco`` (ECO 1's scripts run at commit 6766e86), and
the derivative's sign-off, own checks and closure reports (its layout is release-8's, above).
