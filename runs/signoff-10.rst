Run signoff-10: run of record of release 1.3, base and ECO 1 SIGNOFF PASS
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 2cb1c22 with ``build/``
an empty folder. It rebuilt synthesis, the base (route-96, final DEF MD5 6d3d78f6..., the same as
signoff-9 and the run that chose it), ECO 1 on it with the scripts that keep the slew and fanout
limits (``eco-1.rst``) and the ECO's hand-off views, signed off both configurations one after the
other, ran the own checks on both layouts and the closure reports, and wrote ``signoff.csv``
(commit 8639f00).

.. code-block:: text

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mte_eco1: 31 passed; not applicable: levels, faults, record

   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 391 of 21195 compare points rest on 20000 random cycles

The ECO's frozen check found no cell added, removed, resized or moved against the base's routed
DEF, with 131 nets rerouted; its goals held no change of a cell and the base's margins. The
ECO's bench is the patched one, ten runs with ``search_count``, and its mutants and gate-level
runs ran on the patched RTL and the ECO's netlist.

Figures
-------

==================================  ===============  ===============  ================
figure                              base             ECO 1            release 1.2
==================================  ===============  ===============  ================
setup, func, slow                   +1.208 ns        +1.208 ns        +1.038 ns
setup, shift, slow                  +15.653 ns       +15.652 ns       +15.547 ns
hold, fast, minimum RC              +0.156 ns        +0.156 ns        +0.160 ns
hold, func, slow                    +0.473 ns        +0.473 ns        +0.468 ns
register skew, slow / typ / fast    0.143 / 0.099 /  0.143 / 0.099 /  0.141 / 0.144 /
                                    0.094 ns         0.094 ns         0.142 ns
power on the workload, typical      19.251 mW        19.253 mW        19.285 mW
IR drop, functional, VDD / VSS      0.115 / 0.082%   0.115 / 0.082%   0.101 / 0.093%
clock slew                          133.5 ps         133.5 ps         133.7 ps
synthesized cells                   38,998           38,890           38,998
placed cells without spares         46,759           46,759           46,713
cell area without spares            795,910 um2      795,910 um2      793,510 um2
hold cells (by stage)               1,942            1,942            1,833
utilization                         54.7%            54.7%            53.4%
==================================  ===============  ===============  ================

Register skew is the spread of sign-off's clk_core sink latencies, spare registers and SRAM
clock pins left out. The spare registers arrive 1.046 to 1.779 ns at slow (the clock report).
Placed cells and area without spares are from ``make cell-growth``: 49,330 cells and 829,054 um2
with the 2,571 spare cells.

Worst paths (``make paths``): setup is limited by the measurement unit's search metric and the
transform's multipliers, as in release 1.2 (+1.208 ns from ``u_meas.e_data[0]`` to
``u_meas.search_q[17]``, 36 cells); the worst hold at fast is +0.161 ns in func, from the time
base's slot counter to the front end's sample slot register.

Own checks
----------

=====================  ==========================================  ==========================================
check                  base                                        ECO 1
=====================  ==========================================  ==========================================
scan test              PASS; chains 1625, 1625, 1625, 1626;        PASS; the same chains; capture changed
                       capture changed 1,278 of 6,501 flops on     1,277 on clk_core and 29 on clk_ring
                       clk_core and 29 on clk_ring
four-state reset       PASS, RTL and synthesis                     PASS, patched RTL and its synthesis
shift IR drop          0.43% VDD, 0.39% VSS                        0.43% VDD, 0.39% VSS
current density        PASS, worst 30.2% of half the limit         PASS, worst 30.2%
clock trunks           FAIL: 1 of 1,061 trunk nets                 FAIL: the same net
SRAM reads             PASS                                        PASS
=====================  ==========================================  ==========================================

.. code-block:: text

   clock trunks: clknet_leaf_38_clk_core  clk_core  4  ... Metal4: 83.3 at 0.40, Metal5: 81.1 at 0.40
       FAIL 3.4 um of Metal5 at 0.200 um; 4.3 um of Metal4 at 0.200 um; 5.8 um of Metal4 at 0.200 um
   clock trunks: 1061 trunk nets and 1006 leaf nets; 1 trunk nets break the clock_trunk rule

The net drives a level-5 buffer and six clock gates, so the check takes it as trunk, and the
router tapered 13.5 um of it near its pins to the default width. In route-86 the net of that name
was a leaf net with clock gates only. The cause is not found, as for DR-33, and the net stands in
``signoff/pending``; the target exited 1 on it alone. The picture step stopped on the spare
antenna diodes, which commit 6164695 fixed; ``doc/layout.png``, ``doc/layout_small.png``,
``doc/units.png`` and ``doc/eco1_layout.png`` were drawn with it from this run's layouts.
