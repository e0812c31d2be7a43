Runs route-27 to route-35: clock gates
=======================================

Release 1.1 gates the clocks of the quiet registers (``power-1.rst``). These runs took the gated
netlist from synthesis to a routed layout that meets every target, on the outline of release 1.0.
Setup and hold below are sign-off's (``signoff run --only``), at slow for setup and at fast with
minimum RC for hold, the worse of both modes. Skew is sign-off's ``clock_skew_ns`` at slow.

Synthesis that gated nothing
----------------------------

The first synthesis with clock gating switched on kept every multiplexer::

    Note: [SEQ-011] module mte: 0 clock gates for 0 bits, of which 0 keep a multiplexer; no gate
    for 0 bits in small sets and 69 with a late or untimed enable

A unit synthesized alone was gated, and so was the whole design under plain constraints, so the
cause lay in the functional constraints. Taking their lines apart one group at a time found two
conditions, each enough on its own. The synthesis tool gates no enable of a register whose
asynchronous clear it cannot time. Every clear comes from a reset synchronizer through the
test-mode bypass, so the exceptions on the reset pins (``set_max_delay`` and the hold false path)
and an untimed ``test_mode``, which case analysis holds only in timing, each leave the clears
untimed. Restricting the exceptions to the synchronizers with ``-to`` did not help. Synthesis now
reads a copy of the functional constraints without those two exceptions and with ``test_mode``
timed, and layout and sign-off read the constraints as written (``tools/README.rst``). The copy
gave 437 gates for 3,202 bits, and 44,382 cells fell to 38,963.

Runs
----

========  =================================================  ========  ========  =====  =====
run       change                                             setup     hold      skew   mW
========  =================================================  ========  ========  =====  =====
route-27  first gated netlist, tree skew bound 0.3 ns        n/a       n/a       n/a    n/a
route-28  routing ECO list emptied                           +1.164    +0.114    0.272  23.13
route-29  tree skew bound 0.15 ns                            +1.011    +0.162    0.212  22.95
route-30  trunk ends at the gates, clk_ring pads buf_8       +1.008    +0.131    0.257  23.00
route-31  hold repair before routing aims at 0.2 ns          +1.046    +0.153    0.229  22.96
route-32  quiet pipelines load only valid data (519 gates)   +0.771    +0.161    0.284  19.95
route-33  tree skew bound 0.1 ns                             +0.959    +0.150    0.259  20.15
route-34  as route-32, setup repair aims at 1.0 ns           +0.903    +0.132    0.269  19.95
route-35  route-33, routed hold repair aims at 0.21 ns       +0.959    +0.159    0.261  20.20
========  =================================================  ========  ========  =====  =====

Route-27 routed, and then stopped in the routing ECO of release 1.0, whose net no longer existed
(the ECO errs on a missing net, as it should). Its list is empty for this netlist.

Route-28 counted the nets from the tree to the gates as leaf nets but still took each gate's
output net, which drives the one buffer that the tree builder puts behind most gates, as trunk:
518 trunk nets at double width on Metal4 and Metal5. From route-30 the trunk ends at the gates,
as the specification now says, and the tree step, the tree report and the trunk check agree on it
(94 trunk nets on route-30, 59 on route-33). Its skew bound of 0.3 ns left the tree builder at
0.327 ns of its own skew, and the scan hops between registers behind different gates at 0.114 ns
of hold. A bound of 0.15 ns (route-29) brought hold back to 0.162 ns.

The flow's own routed report of route-28 read 0.51 ns of slew at the clk_ring pad buffer
(``sg13g2_buf_2``), against the 0.4 ns clock limit, the listed miss of release 1.0. The pads are
``sg13g2_buf_8`` from route-30 on. The loop that adds them until clk_ring's mean arrival matches
clk_core's now places four to six, and neither the flow's report nor sign-off shows a clock pin
over its limit.

Route-30 met every target in a whole sign-off but fast hold, +0.131 ns on a scan hop in the report
queue, ``queue[11][11]`` to ``queue[8][10]/SCD``, whose capture flop sits behind a gate and a
``buf_2`` 0.09 ns later than the launch flop behind another gate and a ``buf_4``. The routed repair
started from -0.031 ns and stopped at 0.128 ns, because it puts back the cells that it cannot
route among crowded wires. Aiming the repairs before routing at 0.2 ns in place of 0.1 ns
(route-31) let the routed repair reach its aim of 0.185 ns in its first round. Route-31 left one
net at 0.8625 ns of slew at slow with maximum RC, over the 0.8 ns limit, which route-32 and the
later runs do not show.

Route-32 added the valid enables of the quiet pipelines and took power from 22.96 to 19.95 mW.
Its worst setup path, +0.771 ns, runs through the transform's multiplier (``operand_q[18]`` to
``low_i[24]``), which the RTL change did not touch: 7.26 ns of data through a chain of
``buf_1`` fanout cells, with the capture clock 0.22 ns before the launch clock. The tree builder
had made a tree of nine levels with 0.224 ns of its own skew. A bound of 0.1 ns (route-33) gave
seven levels and 0.156 ns, and setup rose to +0.959 ns. Route-34 asked the setup repairs to aim
at 1.0 ns in place of 0.05 ns; they stopped at 0.97 ns before routing, sign-off read +0.903 ns,
and hold fell to 0.132 ns, so that setting was not kept.

Route-33 read +0.1496 ns of hold on the inputs ``dsp_sleep_count`` and ``dsp_wake``, whose routed
repair had aimed at 0.185 ns: sign-off's minimum RC takes 0.036 ns more from these long input
wires than from register paths. The routed repair now aims at 0.21 ns, and route-35, which is
route-33 routed again from its global route with that aim, read +0.159 ns on the same inputs. Its
routing, antenna, clock, slack and electrical checks pass, static IR drop is 0.153%, and the
flow's own routed report shows no slew, capacitance or fanout violation. Route-35 is the layout
of release 1.1.
