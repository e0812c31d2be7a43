Run signoff-11: run of record of release 1.3, base and ECO 1 SIGNOFF PASS, every own check passing
===================================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 4c25b06 with ``build/``
an empty folder, at four threads. It rebuilt synthesis, the base (route-97: route-96 with its
tapered clock trunk net routed again, ``closure-6.rst``; final DEF MD5 a28854b3..., the same as
the run that chose it), ECO 1 on it (``eco-1.rst``) and the ECO's hand-off views, signed off both
configurations one after the other, ran the own checks on both layouts and the closure reports,
and wrote ``signoff.csv`` (commit 2178256). The target exited 0: every step and every own check
passed.

.. code-block:: text

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mte_eco1: 31 passed; not applicable: levels, faults, record

   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed
   PASS  electrical   19 of 19 items passed

The ECO's frozen check found no cell added, removed, resized or moved against the base's routed
DEF, with 135 nets rerouted (131 in signoff-10, on route-96); its goals held no change of a cell
and the base's margins. The ECO's own layout check counted 44 new nets and 91 nets of the base
routed again, 51 of them beside the ECO's nets, and no clock net among them.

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
power on the workload, typical      19.250 mW        19.253 mW        19.285 mW
IR drop, functional, VDD            0.115%           0.115%           0.101%
clock slew                          133.5 ps         133.5 ps         133.7 ps
synthesized cells                   38,998           38,890           38,998
placed cells without spares         46,759           46,759           46,713
cell area without spares            795,910 um2      795,910 um2      793,510 um2
hold cells (by stage)               1,942            1,942            1,833
utilization                         54.7%            54.7%            53.4%
==================================  ===============  ===============  ================

Register skew is the spread of sign-off's clk_core sink latencies, spare registers and SRAM
clock pins left out, from each configuration's ``timing/func/CORNER/sta.tsv``. Placed cells and
area without spares are from ``make cell-growth``: 49,330 cells and 829,054 um2 with the 2,571
spare cells. Every figure equals signoff-10's on route-96 but the base's power (19.250 against
19.251 mW) and the count of nets rerouted.

Worst paths (``make paths``): setup is limited by the measurement unit's search metric and the
transform's multipliers, as in release 1.2 (+1.2085 ns from ``u_meas.e_data[0]`` to
``u_meas.search_q[17]``, 36 cells).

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
clock trunks           PASS: 1,061 trunk nets, none tapered        PASS: 1,061 trunk nets, none tapered
SRAM reads             PASS                                        PASS
=====================  ==========================================  ==========================================

.. code-block:: text

   clock trunks: 1061 trunk nets and 1006 leaf nets; 0 trunk nets break the clock_trunk rule (Metal4 0.4 um, Metal5 0.4 um)
   clock trunks: PASS

``make eco-cases`` fed the ECO's checks their bad inputs, and each failed as it should.
``doc/layout.png``, ``doc/layout_small.png``, ``doc/units.png`` and ``doc/eco1_layout.png`` were
drawn by ``make picture`` and ``make eco-picture`` from this run's layouts.
