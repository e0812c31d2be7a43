Runs route-87 to route-97: spare cells in the base layers
==========================================================

Release 1.3 puts spare cells into the base layers of release 1.2's layout (route-86), so that a
functional change can be made on metal alone. The plan is in the specification's section on spare
cells and the review of it in ``doc/design_review.rst`` (SR-1 to SR-14). Every run here starts
from the synthesized netlist of release 1.2, which did not change, and goes to GDS with ``make
final`` at four threads. The sign-off figures come from ``signoff run --only
slack,clocks,power,electrical,constrained``. Register skew is the spread of sign-off's clk_core
sink latencies at slow, SRAM clock pins and spare registers left out, with the spread that counts
the spare registers in brackets.

The combinational part of the plan held from the first run: 132 clusters on a 140 um grid, 13 of
them added where the grid left logic out of reach, and every logic cell within 99.00 to 99.86 um of
a cluster's centre. The runs below are about the spare registers and their clocks.

Runs
----

Route-89 stopped in routing and route-93 was stopped after the clock skew ECO; neither was signed
off.

========  ==================================================================  ======  =======  ==============  ======
run       spare registers and their clock                                     setup   hold     skew slow       mW
========  ==================================================================  ======  =======  ==============  ======
route-87  one free-running scan flop in every cluster (134)                   +1.100  +0.1591  0.182 (0.182)   20.576
route-88  no spare registers (experiment)                                     +1.253  +0.1617  0.133           19.126
route-89  two flops in every cluster, four clusters' flops behind one closed  n/a     n/a      n/a             n/a
          spare gate whose enable is on a tie
route-90  route-89, the gate's enable from the first flop behind it           +0.916  +0.1510  0.167 (0.182)   20.403
route-91  four flops and their gate in one cluster of four, the gate a sink   +0.977  +0.1593  0.140 (0.140)   20.412
          of the tree builder
route-92  route-91, the gates joined after the tree to nets that feed the     +0.940  +0.1463  0.134 (0.134)   19.842
          logic's clock gates
route-93  route-91, the gates joined after the tree to the nearest leaf by    n/a     n/a      n/a             n/a
          its driver's place; spare registers out of the clock skew ECO
route-94  route-91 with the registers in the cluster of most logic flops,     +1.009  +0.1416  0.131 (0.214)   19.778
          spare registers out of the clock skew ECO
route-95  route-94, the gates joined after the tree to the free-running net   +1.208  +0.1543  0.167 (0.733)   19.121
          with room whose nearest pin is closest
route-96  route-95 with the clock skew ECO's span at 0.11 ns                  +1.209  +0.1563  0.143 (0.733)   19.251
route-97  route-96 with the clock trunk nets that the router tapered routed     +1.209  +0.1563  0.143 (0.732)   19.250
          again after the routed repair
========  ==================================================================  ======  =======  ==============  ======

What each run showed
--------------------

**A free-running spare register costs about 10 uW** (route-87). Each flop draws 4.97 uW of its own
clock power, and the tree grew from 9 to 11 levels and 1,465 to 1,615 buffers to reach the 134
new sinks spread over the grid: 1.29 mW in all against the 0.33 mW that release 1.2 left to the
19.62 mW bar, and 0.183 ns of register skew. Without the spare registers (route-88) every target
held, so the registers and their clocks are the whole problem.

**A tie on a clock gate's enable stops the clock in timing too** (route-89). The timer propagates
the tie's constant through the gate, so the 264 spare flops had no clock: 312 unconstrained
endpoints on the global routes, and the clock skew ECO stopped on their infinite arrivals. From
route-90 the gate's enable is the output of the first flop behind it, which resets to 0 and loads
0: the timer sees a clock and the gate stays closed (SR-6).

**A spare gate's branch sets the tree's depth.** With one gate feeding four clusters' flops
(route-90) the tree builder put a tree of its own behind each gate, whose flops came up to 0.2 ns
after the logic's, and the clock skew ECO took 830 buffers to bring the logic up to them. With
the gate and its four flops in one cluster (route-91) the ECO took 105, but the tree still came
out 0.26 ns deeper than without spares (1.596 ns of mean latency at slow against 1.333 ns) and
the clock tree drew 1.3 mW more. Closed gates cost nothing: their own clock pins drew 1.73 uW
each, 67 uW for the 39 gates, and the buffers behind them 34 nW in all. Moving the registers to
the cluster of a group with the most logic flops near it (route-94) took 0.6 mW off, but not
enough.

**Joined after the tree.** From route-92 the spare gates' clock pins are taken off before the
tree is built and joined to it afterwards. Joined to the nets that feed the logic's clock gates
(route-92) they came 0.5 ns early or slowed those nets, and the ECO took 491 buffers. Joined to the
nearest leaf net with room, judged by its driver's place (route-93), some gates hung 300 um from
their net, the logic on it came 0.4 ns late and the ECO took 1,660 buffers. Judged by the nearest
pin of any free-running net with room (route-95), the farthest gate is 373 um from a pin, the ECO
took 127 buffers, and power came back to 19.121 mW with setup +1.208 ns and hold +0.154 ns. The
register skew at slow rose to 0.167 ns at sign-off, although the flow's own ECO read 0.130 ns on
its last pass.

**Route-96** narrows the span that the clock skew ECO leaves where late leaves stay from 0.13 to
0.11 ns, since sign-off read 0.037 ns more than the ECO's last pass on route-95. It took 317
buffers ahead of clock cells, and every target of the base holds: setup +1.209 ns, hold +0.156
ns, register skew 0.143 ns at slow (0.099 ns typical, 0.094 ns fast) and 19.251 mW. The runs of
record rebuilt it byte for byte (final DEF MD5 6d3d78f6...), and it was the base of release 1.3
until route-97 mended its one tapered clock trunk net.

**Route-97** mends the one clock trunk net that the own clock trunk check failed on route-96
(DR-38). Where the router cannot keep a non-default rule's width and spacing, it writes the wire
there at the default width, marked as taper, and says so only by count: route-96's routing log
reports DRT-9920 (the rule's spacing not kept at one place) and DRT-9919 (21.2 um of such wire on
10 nets), most of it pin access. On ``clknet_leaf_38_clk_core``, which drives a level-5 buffer
and six clock gates, that left 13.5 um of Metal4 and Metal5 at 0.2 um on the way from the trunk to
a clock gate. A new step after the routed repair (``flow/trunk_reroute.tcl``) finds every trunk
net with a narrow piece over 1.5 um on Metal4 or Metal5, destroys its wires and routes it again,
for up to three rounds; the ECO's routing ends with the same step. On route-96's routed database
it found that net alone (a piece of 5.96 um) in its first round; routed again with every other
wire in place, the net kept its rule whole, the router's count fell to 3.1 um on 9 nets, all of
it pin access, and the second round found nothing. Route-97 was laid out from route-96's global
routes, which the step does not change, and sign-off's figures moved by less than a picosecond:
setup +1.2085 ns, hold +0.1563 ns at fast, register skew 0.143 / 0.099 / 0.094 ns at slow /
typical / fast and 19.250 mW. The own clock trunk check passed on its base and on ECO 1 on it
(1,061 trunk nets, none tapered), and ECO 1's routing needed no round of the step.

Spare registers do not count in the register skew from route-93 on, and the clock skew ECO
leaves them alone. Their arrival matters only once a change uses them, and the change times its
own paths (route-95's spare registers sit 1.045 to 1.778 ns at slow against the logic's 1.373 to
1.539 ns).

Not run on these layouts: the full sign-off (routing, antenna, DRC, LVS, equivalence, the
benches), the own checks and the cell reports; the runs of record (``signoff-9.rst``,
``signoff-10.rst``) give them for route-96, and ``signoff-11.rst`` for route-97.
