Run signoff-12: run of record of release 1.4, base, ECO 1 and the wide derivative SIGNOFF PASS, every own check passing
=======================================================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 105b9d2 with ``build/``
an empty folder, at four threads, from 04:39 to 05:49 (70 minutes). It rebuilt both syntheses,
the base (route-97, final DEF MD5 a28854b3...), ECO 1 on it (c208e153...) and, side by side, the
wide derivative (route-109, ``closure-7.rst``; 8babfe80...), the same three final DEFs as the runs
that chose them. It wrote the hand-off views of the ECO and of the derivative, signed off the
three configurations one after the other, ran the own checks on the three layouts and the closure
reports, and wrote ``signoff.csv`` (commit 45c511b), in which the base's and ECO 1's rows are
unchanged and the derivative's are new. The target exited 0: every step and every own check
passed.

.. code-block:: text

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mte_eco1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS mte_wide: 30 passed; not applicable: frozen, levels, faults, record

The derivative's goals (``signoff/mte_wide.toml``), from its report:

.. code-block:: text

   pass bench_transform_cycles | 332 (at most 400)
   pass bench_wake_search_cycles | 42909 (at most 57600)
   pass bench_wake_offsets | 64 (at least 64)
   pass die_area_um2 | 2.3926e+06 (at most 2.7644e+06)
   pass die_area_um2 | 2.3926e+06 (at most 2.4e+06)
   pass die_aspect/min | 1.2501 (at least 1.2375)
   pass die_aspect/max | 1.2501 (at most 1.2625)
   pass setup_slack_ns | 0.81151 (at least 0.8)
   pass hold_slack_ns | 0.15328 (at least 0.15)
   pass power_mw | 18.863 (at most 19.62)

Its ``[[rebuilt]]`` check held the nine committed views in ``views/wide`` equal to those that the
run wrote (9 of 9). ECO 1's frozen check found no change of base layers, pins, outline or ports
against the base's routed DEF (4 of 4), with 135 nets rerouted, as in signoff-11.

Figures
-------

==================================  ===============  ===============  ===============
figure                              derivative       release 1.3      ECO 1
                                                     base
==================================  ===============  ===============  ===============
die, um                             1729.44 x        1406.40 x        the base's
                                    1383.48          1965.60
die area, um2                       2,392,646        2,764,420        the base's
setup, func, slow                   +0.812 ns        +1.208 ns        +1.208 ns
setup, shift, slow                  +16.581 ns       +15.653 ns       +15.652 ns
hold, fast, minimum RC, func        +0.153 ns        +0.161 ns        +0.161 ns
hold, fast, minimum RC, shift       +0.153 ns        +0.156 ns        +0.156 ns
hold, func, slow                    +0.459 ns        +0.473 ns        +0.473 ns
register skew, slow / typ / fast    0.138 / 0.107 /  0.143 / 0.099 /  0.143 / 0.099 /
                                    0.087 ns         0.094 ns         0.094 ns
clk_core insertion, slow / typ /    1.559 / 0.979 /  1.465 / 0.922 /  1.465 / 0.922 /
fast                                0.647 ns         0.609 ns         0.610 ns
clk_ring insertion, slow / typ /    1.452 / 0.912 /  1.442 / 0.920 /  1.443 / 0.920 /
fast                                0.621 ns         0.639 ns         0.639 ns
power on the workload, typical      18.863 mW        19.250 mW        19.253 mW
IR drop, functional, VDD / VSS      0.097% / 0.083%  0.115% / 0.082%  0.115% / 0.082%
clock slew, typical                 136.4 ps         133.5 ps         133.5 ps
synthesized cells                   38,890           38,998           38,890
placed cells without spares         46,321           46,759           46,759
cell area without spares            792,695 um2      795,910 um2      795,910 um2
spare cells (clusters)              2,927 (149)      2,571 (132)      the base's
hold cells (by stage)               1,614            1,942            1,942
utilization                         63.5%            54.7%            54.7%
wire length                         2,764,949 um     2,969,487 um     2,980,473 um
==================================  ===============  ===============  ===============

Register skew is the spread of sign-off's clk_core sink latencies (``sink`` rows of
``timing/func/CORNER/sta.tsv`` whose pin is a register's CLK), spare registers and SRAM clock
pins left out: 5,950 registers on the derivative and 5,946 on the base. ``make clock-report`` of
the same run, which takes each register clock pin's latency midway between early and late and
counts 5,951 and 5,947 pins, reads 0.139 / 0.087 ns (slow / fast) on the derivative and 0.144 /
0.094 ns on the base. Insertion delay is
sign-off's mean clock arrival at the registers (``clock_arrival_*`` of each report). Placed cells
and area without spares are from ``make cell-growth``: 49,248 cells and 831,525 um2 with the
spares on the derivative, 49,330 and 829,054 um2 on the base. Utilization is sign-off's, the
routed cells, spares and macros over the core. Every figure of the base and of ECO 1 equals
signoff-11's.

Worst paths (``make paths VARIANT=wide``): setup is limited by butterfly 1's multiplier, +0.8115
ns from ``u_fft.g_butterfly[1].u_multiplier.twiddle_q[25]`` to ``high_i[23]`` through 32 cells,
with the capture clock 0.197 ns early; the next paths, +0.92 to +0.98 ns, are in the same
multiplier and in measurement's complex multiplier. Hold is limited by
``u_meas.u_cmul.u_qq.partial_high[23]`` to ``product[31]``, +0.1533 ns in func at fast.

Own checks
----------

===============  ===================================  ==========================  ==========================
check            derivative                           release 1.3 base            ECO 1
===============  ===================================  ==========================  ==========================
scan test        PASS; chains 1636, 1636, 1636, 1637  PASS; chains 1625, 1625,    PASS; the same chains;
                 (0.06%); capture changed 1,401 of    1625, 1626; capture         capture changed 1,277 and
                 6,545 flops on clk_core and 32 on    changed 1,278 and 29        29
                 clk_ring
four-state       PASS, patched RTL and its synthesis  PASS, RTL and synthesis     PASS, patched RTL and
reset            (209 core cycles each)                                           synthesis
shift IR drop    0.62% VDD, 0.53% VSS                 0.43% VDD, 0.39% VSS        0.43% VDD, 0.39% VSS
current density  PASS, worst 30.1% of half the limit  PASS, worst 30.2%           PASS, worst 30.2%
clock trunks     PASS: 1,157 trunk nets, none         PASS: 1,061, none tapered   PASS: 1,061, none tapered
                 tapered
SRAM reads       PASS                                 PASS                        PASS
spare reach      PASS: 44,712 cells checked, the      not an own check of the     not an own check of the
                 farthest 95.94 um from a cluster     base (see below)            base
===============  ===================================  ==========================  ==========================

.. code-block:: text

   clock trunks: 1157 trunk nets and 1066 leaf nets; 0 trunk nets break the clock_trunk rule (Metal4 0.4 um, Metal5 0.4 um)
   clock trunks: PASS
   spares: 2927 cells of 38830 um2 in 149 clusters, each within 60.48 x 7.56 um
   spares: 44712 cells checked, the farthest 95.94 um from a cluster centre (_61276_), reach 100 um
   ir shift: VDD worst drop 7.44 mV, 0.62% of 1.2 V against 3.0%, at _47858_ (1238.0, 574.2) ok
   ir shift: VSS worst drop 6.33 mV, 0.53% of 1.2 V against 3.0%, at _48679_ (975.1, 435.0) ok

The worst current density of the derivative is on Metal1 rails in func, 30.1% of half the
technology LEF's limit on VSS at (954.48, 895.86) and 27.1% on VDD; its worst via figure is
TopVia1 in shift at 13.4%. The spare reach leaves out the clock tree's own buffers and
inverters, which a metal-only change does not rebuild; clock gates are in.

The base's spare target of release 1.3 was judged at placement, and its own checks do not include
the spare reach. ``make spare-reach`` on this run's base, run after the record, failed: 9 hold
cells that the routed repairs added lie beyond 100 um, the farthest ``hold67431`` at 126.5 um.
That stays a listed miss of release 1.3's base; the derivative's check counts the routed layout,
hold cells included, and passes.

Known costs of the base, on the derivative
------------------------------------------

From ``make area-report VARIANT=wide`` and ``make cell-growth VARIANT=wide`` of this run, beside
the base's reports of the same run:

* 1,173 setup and electrical buffers on paths with 0.5 ns of slack or more that serve no fanout or
  slew limit by the report's estimate (base: 1,140 on the same count); the plan did not take them
  up.
* 791 hold cells on the SRAM inputs by where they sit (base: 937 on the same count), with the
  report's library hold of 0.343 ns at those pins (base: 0.352 ns); the derivative has 1,614 hold
  cells by stage against the base's 1,942.
* Register skew at slow grows on the routed wires as in the base: the routed clock skew ECO read
  0.281 ns at the start of its first round on the derivative (base, in this run: 0.234 ns), then
  0.146 and 0.165 ns at the starts of its second and third rounds, and sign-off read 0.138 ns
  (base: two rounds from 0.234 and 0.158 ns, sign-off 0.143 ns). The plan did not take up that
  growth; the skew ECO's third round (DR-41) brings the derivative within its target.

``make eco-cases`` fed the ECO's checks their bad inputs, and each failed as it should.
``doc/wide_layout.png``, ``doc/wide_layout_small.png`` and ``doc/wide_units.png`` were drawn by
``make picture VARIANT=wide`` from route-109 with the same final DEF; this run drew them again
into ``build/wide/picture``, byte for byte the committed files. Its base pictures differ from
those that release 1.3 committed in the band names and boundary marks beside the die only, which
the picture now reads from ``flow/plans/base.plan``; release-7 drew them the same, and they are
committed from that run (``release-7.rst``).
