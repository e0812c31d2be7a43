Runs route-98 to route-109: the wide derivative
===============================================

Release 1.4 lays the engine out again in a wide outline, die 1729.44 x 1383.48 um (2,392,645
um2, east-west 1.2501 times north-south), from the patched RTL of ECO 1. The plan is in the
specification's section on the wide derivative, and its review in ``doc/design_review.rst``
(WR-1 to WR-10). Every run here starts from the patched RTL's synthesis (38,890 cells), the same
netlist that ECO 1 uses, and goes to GDS with ``make final VARIANT=wide`` at four threads. The
sign-off figures come from ``signoff run signoff/mte_wide.toml --only
slack,clocks,power,electrical,constrained``. Register skew is the spread of sign-off's clk_core
sink latencies at slow, SRAM clock pins and spare registers left out. Cells and area are counted
from the final DEF with the kit's cell areas, without the spare cells; hold cells are those that
the repairs name ``hold``. Every run's global route ended with at most 6 tracks over on as many
gcell edges, each with free tracks left (2 on route-98, 6 on route-100, 1 on the others), so
congestion limited none of them. Utilization is about 63% with the routed cells, spares and
macros over the core.

Runs
----

=========  ==============================================  =======  ========  =====  ======  ======  =======  ====
run        change                                          setup    hold      skew   mW      cells   um2      hold
                                                                                                              cells
=========  ==============================================  =======  ========  =====  ======  ======  =======  ====
route-98   first layout of the plan, placement density     +0.297   +0.1524   0.160  19.197  46,528  792,107  1703
           0.62 as in the base
route-99   placement density 0.74                          +0.832*  +0.0902*  0.146  19.316  46,397  794,891  1925
route-100  route-99 with the cell state on the north edge  +0.827*  +0.0950*  0.156  19.821  46,093  804,520  1824
           east of the bus stage (x 646.72 um)
route-101  route-99 with the scan stretch fix and a spare  +1.066   +0.1246   0.177  18.861  45,871  786,317  1857
           margin of 5 um
route-102  route-101, setup repair aimed at 0.9 ns         +1.132   +0.1549   0.166  19.382  45,814  800,261  1822
route-103  route-102, clock skew window and span 0.08 ns   +1.116   +0.1536   0.153  19.921  46,359  806,319  1929
route-104  route-102 with a third skew round that only     +1.175   +0.1548   0.136  19.394  45,796  800,394  1804
           resizes
route-105  route-102 with a third skew round that may      +1.102   +0.1549   0.162  19.595  46,065  802,556  1888
           insert buffers
route-106  route-104 with the ring's pass-through          +0.869   +0.1565   0.123  18.927  46,416  795,469  1659
           stages held by its pins
route-107  route-106, no spare gate on a lockup latch's    +0.812   +0.1533   0.140  18.863  46,321  794,776  1614
           net
route-108  route-107, no skew buffer on a leaf net, and a  +0.810   +0.1539   0.183  18.892  46,328  794,863  1626
           tapered trunk's neighbours routed again
route-109  route-107 with trunk nets routed again where    +0.812   +0.1533   0.138  18.863  46,321  794,776  1614
           they run below Metal4 past pin access, and a
           tapered one with its track blocked
=========  ==============================================  =======  ========  =====  ======  ======  =======  ====

\* Route-99 and route-100 had a clk_ring flop feeding a clk_core flop's scan input with no lockup
latch. Sign-off read that hop at -1.160 and -1.171 ns of setup in func at slow and +0.090 and
+0.095 ns of hold in shift; the figures shown leave it out.

Placement density
-----------------

Route-98 met every target but setup, +0.297 ns against +0.80 ns. Its worst paths were inside
butterfly 1's multiplier, whose registers stood from x 916 to 1627 um along the south edge, and
from butterfly 1's add and subtract stage in the channel of banks 2 and 3 to the write registers
of banks 0 and 1. The derivative's cells fill about 61% of its free rows, and the base's target
density of 0.62 leaves the placer no room to gather a unit, so every unit spread evenly over the
core. At 0.74 (route-99) the same paths read +0.83 ns. Global route stayed at one track over.

The cell state
--------------

WR-1 asked whether the cell state should stand nearer measurement, whose logic the placer put in
the west column and the middle rows. Route-100 moved it west along the north edge, east of the
north bus stage, with its read rows over the middle rows. Setup was the same, +0.827 against
+0.832 ns, and power rose by 0.51 mW, so the cell state stays in the north-east corner.

Scan stretch
------------

On route-99 and route-100 the scan stitch put the clk_ring stretch at the end of its column, so
that no clk_core flop followed it and the second lockup latch was never made. The restitch after
the tree then took the ring flops after the only latch into the clk_core order. The stitch now
puts the stretch ahead of the column's last flop at the latest and stops unless it made two
latches. The base's stretch stands mid-column, and its final DEF is unchanged.

Spare margin
------------

Route-101's first placement stopped at the spare check: the legalizer had moved one cell from
within 100 um of a cluster to 100.2 um. The derivative's spare step now gives a cluster to every
cell beyond 95 um, which took 146 clusters and 2,878 spare cells against 121 and 2,378 on
route-99. The farthest logic cell then stood 96.05 um from a cluster after legalization.

Setup margin and hold
---------------------

Route-101, with the base's setup aim of 0.05 ns, read +1.066 ns, and its hold was +0.1246 ns on
one scan hop (``u_meas.cf[25]`` to ``u_sched.u_filter.word_new[20]``), where the routed repair's
hold cell did not route and went back (RCX-0953). Route-102 aims the repairs after the tree and on
the global routes at 0.9 ns of setup. It read +1.132 ns and +0.1549 ns, for 0.52 mW more.

Register skew
-------------

Route-102's skew ECO read 0.110 ns at the end of each of its two rounds, and sign-off read
0.166 ns. The first round's reading fell from 0.198 to 0.110 ns, and the second round began at
0.168 ns on the wires that the first had routed again. The latest registers at sign-off were those
behind buffers that the ECO had put ahead of early leaves (``u_rpt.queue[0]`` behind
``clock_skew_delay_230102508``): the ECO times such a buffer's wires before they are routed, and
they came out later. Three changes were tried from route-102's global routes:

- route-103, window and span of 0.08 ns: 402 and 970 steps in the two rounds, 590 inserted
  buffers in the second, 0.153 ns and 19.921 mW, over the power target;
- route-104, a third round that only resizes: 0.136 ns, with setup, hold and power as route-102;
- route-105, a third round that may insert buffers too: 0.162 ns.

Route-104's ECO also gave the trunk rule to the leaf nets that an inserted buffer turned into
trunk. On route-102 one of them, ``clknet_leaf_137_clk_core``, drove a buffer at the default
width and failed the own clock trunk check.

Timing model
------------

On route-102 and route-104 the derivative's views failed the timing model check on one arc: the
model read ring_out_data[4]'s minimum clock to output at slow as 1.9356 ns where the block read
1.9350 ns, 0.6 ps optimistic against the 0.5 ps that the check allows. The ring node stood about
1.2 mm west of its pins, and its output registers drove the pins through 80 fF of wire and slew
buffers. Route-106 holds the ring's three pass-through stages (``in_*``, ``mid_*``,
``ring_out_*``) in a region of stripes by the east pins, and its views passed the model check.
Its tree came out 0.2 ns deeper (clk_core at slow from 1.61 to 1.90 ns before the skew ECO,
against 1.40 to 1.60 ns on route-102), and setup fell to +0.869 ns.

Route-106 failed sign-off's clock slew at one pin: ``scan_lockup_0/GATE_N`` at 158.85 ps at
typical against 150 ps. The tree had given the lone latch a leaf of its own with a drive-1
buffer, and the step that hangs the spare gates on the tree after it is built had joined two
spare gates to that leaf, 250 um away. A spare gate now skips a net that clocks a lockup latch
(route-107). The base's latches stand on gated nets, which no spare gate joins.

Clock trunks
------------

Route-107 met every target of the derivative: setup +0.812 ns, hold +0.1533 ns, register skew
0.140 ns, 18.863 mW, 46,321 cells and about 795,000 um2 without the spares, 1,614 hold cells. Its
views passed the model check, and the scan test, the four-state reset check, shift-mode IR drop
and the spare reach passed on it. Setup has 12 ps over the target, on butterfly 1's multiplier
(``twiddle_q[25]`` to ``high_i[23]``).

The own clock trunk check failed on route-107 on two nets:

- ``clknet_leaf_108_clk_core``, a leaf net that took the trunk rule when the skew ECO put a
  buffer ahead of a clock gate on it (DR-42), has 2.9 um on Metal3 beyond pin access;
- ``clknet_2_1__f__00791_`` keeps a 2.36 um piece of Metal4 at the default width over its
  driver's output pin, where the router cannot keep the rule (DR-38), through three reroutes.

Route-108 tried both: no skew buffer on a leaf net, and the tapered net's neighbours routed with
it from its second reroute. The first left the early leaves as they were, and skew rose to
0.183 ns; the second left the piece where it was. Both were taken out again.

Route-109 looked at the two nets' wires instead (DR-44). The step that routes tapered trunk nets
again looked only for narrow pieces on Metal4 and Metal5, so it never saw the first net's Metal3
piece, which is marked as taper too: the router had reached its load's pin, 2.94 um away, on
Metal3. The second net's driver, a drive-2 inverter 1.92 um wide, has an upright Metal1 output pin
2.57 um long, and the trunk came down on the Metal4 track over it. The router tapers a rule
within a pin's reach, so it drew the Metal4 at 0.2 um for the pin's length, and since the cell
sites and the Metal4 tracks are both 0.48 um apart, the same track lies over the pin wherever the
cell stands; each reroute drew it again. The step now also routes again a trunk net (one that
drives clock buffers and no register, as the own check counts it) with a piece below Metal4
longer than the check's 2 um, and a net that comes back tapered after a round of its own is
routed once more with its tapered pieces' tracks blocked, the blockages removed afterwards. On
route-107's flow the first net kept 0.1 um of Metal3 after round 1, and the second took its pin from
the side in round 2, going round the blocked track on Metal5 and Metal4 (45.0 um of wire against 28.5 um);
then no trunk net had a piece over the limits. Setup, hold and power came out as route-107's,
and register skew 0.138 ns. The base's reroute finds only the net that it found before
(``clknet_leaf_38_clk_core``, round 1), and its final DEF is unchanged (a28854b3).

The layout of record
--------------------

Route-109 is the derivative of release 1.4. It meets every target of the derivative: setup
+0.812 ns, hold +0.1533 ns, register skew 0.138 ns, 18.863 mW, 46,321 cells and about 795,000
um2 without the spares, 1,614 hold cells, the same cells as route-107. Setup has 12 ps over the
target, on butterfly 1's multiplier (``twiddle_q[25]`` to ``high_i[23]``). The figures of its run
of record are in ``runs/signoff-12.rst``.
