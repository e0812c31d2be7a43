Runs route-134 to route-142: layouts of RSRP from the lag magnitudes
====================================================================

Release 1.7 took RSRP from the real parts of slot-pair products, which a carrier offset between a
neighbour and the serving cell turns, so a neighbour 150 Hz away read 4.5 dB low and one 200 Hz
away about 0 (FR-2). Release 1.8 takes RSRP from the magnitudes of the three Doppler lag sums
over the report interval (a59dd61), which changes the measurement unit, so both partitions were
laid out again. Each run went to GDS with ``make final`` (base) or ``make final VARIANT=wide``
at four threads, the two of a pair side by side, and its figures come from ``signoff run ...
--only parasitics,slack,power,electrical`` on the final DEF with its own ``--out``, unless the
table says otherwise. The register skew comes from ``make clock-report`` on the same parasitics.

Runs
----

=========  ======  ==============================================  ========  =========  ======  ========
run        layout  change                                          setup     hold       mW      DEF MD5
=========  ======  ==============================================  ========  =========  ======  ========
route-134  base    RSRP from the lag magnitudes (a59dd61)          n/a       n/a        n/a     n/a
route-135  wide    the same                                        n/a       n/a        n/a     n/a
route-136  base    spare clusters for cells within 2 um of the     +1.018    +0.1710    n/a     a63817c2
                   reach
route-137  wide    hold ECO for up to 40 endpoints                 +0.853    +0.1558    18.174  eb036291
route-138  base    spare flops kept off a port's own net           +0.901    +0.1691    18.175  b6eacb53
route-139  wide    hold ECO cells a site apart from their          n/a       n/a        n/a     09029ad4
                   neighbours
route-140  wide    a tapered trunk piece within the allowance      +0.853    +0.1558    18.175  75740202
                   only routed again plainly
route-141  wide    rebuilt from placement at 54a4bed (release run  n/a       n/a        n/a     n/a
                   attempt)
route-142  wide    clk_ring's first pad takes every load of a      +0.878    +0.1684    17.964  d44dabd2
                   port net that branches at the pin
=========  ======  ==============================================  ========  =========  ======  ========

The DEF MD5 is the first eight hex digits of the final DEF's. Route-134 to route-137 were built
from a59dd61 with the flow change of the row in the working tree, and route-138 from files equal
to 452c5ca's. Route-136's power was not run, since its run of sign-off lacked the testbench's
sources, and it failed the electrical check (below). Route-139 was not timed, and route-140 was
built from files equal to bfb8f15's. Sign-off's routing check ran on
route-137 and route-140 (``--only ... routing``, in the record run of each), and the own clock
trunk check (``make clock-trunks``) on route-138 and route-140.

Route-134 and route-135
-----------------------

The new RTL drops the three passes of slot pairs across subframes and adds the report's
magnitude pipeline (absolute values, the larger and smaller part, the magnitude and a 34-bit sum)
and the weighting of the lag-0 stand-in. Neither layout finished.

* Route-134 stopped after legalization, in the flow's own spare check: one cell stood 100.03 um
  from every spare cluster, over the 100 um reach (DR-55). Global placement had left it within
  the reach, and the base plan gave no margin for the legalizer's moves.
* Route-135 stopped at the hold ECO. The routed repair's rounds ended at +0.103 ns, since its
  fourth and fifth rounds were undone when their routing broke rules, and 29 register and scan
  inputs stood under the stage's floor of 0.16 ns, more than the 20 it took (DR-57). Each had at
  least 2.7 ns of setup slack, all but one over 7 ns.

Route-136 to route-138
----------------------

Route-136 gives a cluster to base cells within 2 um of the reach, as the derivative's plan does
with 5 um. The farthest cell then stood 98.32 um from a cluster, and the base holds 144 clusters
where route-133 held 134. Sign-off's slack passed with setup +1.018 ns and hold +0.171 ns, but
electrical failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 107 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The spare flop ``spare_x04y02_sdfrbpq_2`` had taken its scan enable from the scan_en port's own
net, which the spare tree search offered as the nearest tree net with room for a load (DR-56).
Route-138 leaves every net with a port out of that search. Route-137 had no spare flop on a
port's net, so the change leaves it as it is.

Route-137 lets the hold ECO take up to 40 endpoints. It put one delay cell at each of the 29,
for example ``u_fft.u_control.cycles[8]`` from 0.1025 to 0.1957 ns with a
``sg13g2_dlygate4sd1_1``, and left none. Its timing met every target, but sign-off's routing
check failed on one marker that the router had left after the ECO's cells were routed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 235 s
           fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt:
           hold_eco_15_net101634 and u_fft.g_butterfly[0].u_addsub.operand_delay[58] at 900.663 938.400 um

The flow's log had warned of it (``1 violations are left after 4 rounds``). The ECO set each cell
by its endpoint's pin, in a dense row of the transform's registers, and the router found no way
to the pin through the neighbour's Metal1. Route-139 keeps a site free on each side of every ECO
cell (``set_placement_padding`` before the cells are legalized), and the router then closed the
ECO's 137 nets with no marker (DR-58). The base's ECO took no endpoint on route-138, so the
change leaves it as it is.

Route-139 then left a clock trunk piece of 3.14 um tapered on Metal4, over the own check's
allowance of 2 um. The flow's trunk reroute had read ``clknet_3_4_0__00455_`` with 1.81 um of
taper, within the allowance but over the stage's 1.5 um trigger. Plain rerouting kept it at
1.81 um, and the rounds that block the tapered track, meant for a taper along a driver's pin,
moved it beside the blockage and lengthened it to 2.50 and then 3.14 um (DR-59). Route-140 routes
a piece within the allowance only plainly, and the net stays at 1.81 um. The base's reroute had
needed no blocked round on route-138, so it does not change either.

=========================  ==============  ==============
figure                     base route-138  wide route-140
=========================  ==============  ==============
setup at slow, ns          +0.901          +0.853
hold at fast, ns           +0.169          +0.156
power on the workload, mW  18.175          18.175
register skew at slow, ns  0.132           0.138
register skew at fast, ns  0.082           0.090
spare clusters             144             n/a
=========================  ==============  ==============

Both meet every target of the specification at sign-off, both pass the own clock trunk check,
and route-140's routing check passes. The base's worst setup path on route-138 runs through the
measurement unit's complex multiplier, from ``u_meas.mul_x_q[0]`` to
``u_cmul.u_qi.partial_low[24]``, whose launch clock carries a buffer of the clock skew ECO
(0.104 ns). The spare nets of route-138 moved the placement from route-136's, which read
+1.018 ns on the same RTL, so this path has no margin to spare for a later change either.
Route-140 read its register skew at 0.138 ns at slow, within release 1.2's target of 0.15 ns,
but it was not the release's layout (route-141 and route-142, below). Its hold margin of
0.006 ns over the 0.15 ns target was the thinnest of the pair, and its setup margin of 0.053 ns
over +0.80 ns lay on the transform multiplier, as on route-132.

Layout check
------------

CI's layout check on the placed base read the count of macros, synthesized cells and scan swap
at 53.5% of the core, over the base plan's ceiling of 53% (52.9% on release 1.7):

.. code-block:: text

   FAIL  utilization: 53.5% of 2693353 um2 (macros 644484, synthesized cells 695006, scan swap 102383 um2), at most 53%

The report's magnitude pipeline adds 17,100 um2 of synthesized and scan cells. The outline is
the chip top's slot and the sizing rule of 52% held at RTL freeze, so the outline stays and the
ceiling is 54% (DR-60). The derivative, from the same synthesis, counts 61.99% against its
ceiling of 62%.

Route-141 and route-142
-----------------------

The release run on a clean checkout of 54a4bed rebuilt route-138 byte for byte (DEF b6eacb53),
but not the derivative. Route-137 to route-140 had kept the placement of route-135, which was
legalized with the spare search of a59dd61. The spare flops' nets of 452c5ca, kept off a port's
own net, change what the legalizer sees, and route-141's placement differs: its farthest cell
stands 96.82 um from a cluster where route-140's stood 95.50 um. The clock tree builder then
branched clk_ring at the pin into two first-level buffers (``clkbuf_1_0_0_clk_ring`` and
``clkbuf_1_1_0_clk_ring``). The clk_ring padding looks for the longest hop of the trunk ahead of
its first branch, found none, and the tree stage stopped:

.. code-block:: text

   clock tree: mean arrival before padding, clk_core 1.449/0.662 ns, clk_ring 0.646/0.285 ns (slow/fast)
   The error arose in flow/post_cts.tcl, line 367.
   Error: cts.tcl, 90 invalid command name ""

Route-142 lets the first pad take every load of the port's net, by the pin, when the net
branches at once (229d1f3). It took nine pads to bring clk_ring to 1.457 ns against clk_core's
1.449 ns at slow. The routed repair left no endpoint under the hold ECO's floor, and the trunk
reroute found no tapered piece. Sign-off's parasitics, slack, power, electrical and routing pass,
with setup +0.878 ns, hold +0.168 ns and 17.964 mW, and the own clock trunk check passes.

Its register skew reads 0.162 ns at slow and 0.103 ns at fast (``make clock-report``), over
release 1.2's target of 0.15 ns at slow. The clock skew ECO's third round read 0.138 ns on its
own estimate and found no step for 157 early leaves, so sign-off's extraction reads 0.024 ns more
than the ECO's last pass, as on route-132 (DR-54). Route-140's 0.138 ns had come from another
placement, so it does not carry over.

