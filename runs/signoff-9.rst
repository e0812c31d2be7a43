Run signoff-9: first run of record of release 1.3, base PASS, ECO 1 FAIL
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 39d346c with ``build/``
an empty folder. It rebuilt synthesis, the base (route-96, final DEF MD5 6d3d78f6..., the same as
the run that chose it), ECO 1 on it and the ECO's hand-off views, and signed off both
configurations, then ran the own checks on both layouts and the closure reports.

.. code-block:: text

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   9 of 19 items passed, 121 s
           fail slew/func/slow_1p08V_125C: 34 pins over; worst u_rpt.queue[11][24]$_DFFE_PP_/D 2.068 ns (at most 0.8)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst _53871_/X 9 (at most 8)
   SIGNOFF FAIL mte_eco1 (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

Everything else of the ECO's sign-off passed, frozen (no cell added, removed, moved or resized),
equivalence with the patched synthesis, the RTL proof against the patched RTL, the patched bench
and its mutants among it. The electrical failure and its fix are in ``eco-1.rst``: the patch
re-drove the report queue's push-word nets from spares of drive 1 placed by the loads, and reused
a net with eight loads.

Own checks, on both layouts:

=====================  ====================================  ====================================
check                  base                                  ECO 1
=====================  ====================================  ====================================
scan test              PASS, chains 1625, 1625, 1625, 1626   PASS, the same chains
four-state reset       PASS                                  PASS, patched RTL and its synthesis
shift IR drop          0.43% VDD, 0.39% VSS                  0.43% VDD, 0.39% VSS               
current density        PASS, worst 30.2% of half the limit   PASS
clock trunks           FAIL, 1 of 1,061 trunk nets           FAIL, the same net
SRAM reads             PASS                                  PASS
=====================  ====================================  ====================================

The clock trunk check found ``clknet_leaf_38_clk_core``, a net of the base that drives a level-5
buffer and six clock gates, with 13.5 um of Metal4 and Metal5 at 0.2 um where the router tapered
the double-width rule near its pins. It is listed in ``signoff/pending``.

Two report scripts stopped on the spare antenna diodes, which the final netlist leaves out: the
cell class report (``make area-report``) and the layout picture. Both were fixed (commits 2cb1c22
and 6164695). The base's cell growth report read 46,759 placed cells and 795,910 um2 without the
2,571 spares, and 1,942 hold cells; the clock report 0.144 ns of register skew at slow and 0.094
ns at fast, spare registers left out.

This run wrote ``runs/signoff.csv`` for both configurations; signoff-10 replaced it.
