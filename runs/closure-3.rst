Runs route-27 to route-38: clock gates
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
route-36  route-35 with tree skew bound 0.05 ns              +0.928    +0.176    0.248  20.71
route-37  route-35, SRAMs clocked ahead of gated reads       +1.071    +0.196    0.196  20.12
route-38  every enable gated, trunk through the gates        +0.901    +0.192    0.179  19.62
route-39  routed repair times data nets against 0.68 ns      +0.901    +0.192    0.179  19.62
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
flow's own routed report shows no slew, capacitance or fanout violation.

SRAM clocks behind gated reads
------------------------------

Route-35's worst setup path was the channel estimates SRAM's read, +0.959 ns::

       1.5067 ^ u_meas.u_chan.u_macro/A_CLK        on clkbuf_leaf_166_clk_core (buf_1), level 7
       8.5354 ^ u_meas.u_chan.u_macro/A_DOUT[4]
      10.0110 ^ u_meas.u_chan.rdata[4]$_DFFE_PP_/CLK, behind clockgate$_322 and a buf_2

The read register now loads only after a read, so its flops sit behind gates, and the tree
builder hung the gates at level 5 and the SRAM on a leaf of its own at level 7: the SRAM was
clocked 0.18 ns after its read flops, where the specification plans about 0.2 ns before them
(DR-13). A tighter skew bound of 0.05 ns (route-36) deepened the tree by 0.2 ns of latency, added
0.5 mW of clock power, left 0.248 ns of skew and a net over the slew limit, and was not kept.
After the tree is built, the flow now moves the clock pin of each single-port SRAM whose read
flops are gated to the net that feeds the gate of most of them. That net drives gates and no
register, so the rule that no register shares an SRAM's leaf still holds, and the SRAM is clocked
a gate and a buffer ahead of its flops. The leaf buffers left without a load are removed.
Route-37 moved all four single-port SRAMs this way. Setup rose to +1.071 ns, now on the
transform's multiplier again, register skew fell to 0.196 ns and port skew to 0.113 ns, and hold
rose to +0.196 ns.

The trunk through the gates
---------------------------

A reading of the change against the requirements found that the rule of route-30, which ended
the trunk at the gates, cut the trunk at its root (DR-20). The transform's gate hangs on the root
net of clk_core beside the four buffers of the next level, so the rule made the root a leaf net,
and route-37's root ran 1,066 um on Metal2 and 1,192 um on Metal3 at single width, while 48 trunk
nets stood below leaf nets. The trunk check passed, since it judged each net alone. A gate's
clock pin is now a branch like an SRAM's, which makes no net a leaf, and each gate roots a tree of
its own that is trunk from the gate through its last buffer level. The check now also fails on a
trunk net below a leaf net of its tree; it fails route-37's DEF on 561 nets and passes route-38.

The same reading found that the smallest gated group of four bits rested on a gate costing one
and a half registers' clock power, where the power report gives about 2.5 uW for a gate and 4.8
uW for a quiet register (DR-23). Synthesis now gates every enable, however small: 559 gates for
3,961 bits in place of 519 for 3,848.

Route-38 has both changes. It routed 642 trunk nets (623 on clk_core, 19 on clk_ring) at double
width on Metal4 and Metal5 without a marker, its skew came to 0.179 ns, and power to 19.62 mW.
Setup, +0.901 ns, is again the transform's multiplier, ``twiddle_q[31]`` to ``high_q[23]``
behind the RTL's transform gate: 7.15 ns of data, with the capture flop clocked 0.16 ns before
the launch flop. Route-38 passed a whole sign-off as run of record (signoff-4) and with the release
bars (release-2).

Register skew stays above release 1.0's 0.148 ns, at 0.179 ns. From the 1st to the 99th
percentile the clk_core registers lie within 0.131 ns of each other (1.300 to 1.431 ns at slow);
the extremes are the clk_core lockup latch and three of the rotator's product flops early, at 1.268
to 1.275 ns, and a leaf of the report queue late, at 1.446 ns. The single-port SRAMs are clocked
at 1.02 to 1.07 ns, about 0.3 ns ahead of their read flops, and the two-port banks at 1.34 to 1.35
ns.

Slew margin after routing
-------------------------

Route-38's worst data slew at sign-off was 0.7993 ns, at slow with maximum RC, against the 0.8 ns
limit: an ``inv_1`` of the setup repair driving four loads (``net6863``). The flow's own slow
extraction read 0.781 ns there, over the 20% slew margin that the routed repair passes to
``repair_design``. The repair, however, calls ``repair_design`` only where a limit is broken, and
its log showed ``pins at or over limits 0`` in every round, so the margin never acted after
routing. The routed repair now times data nets against 0.68 ns, 15% under the limit, since
sign-off's maximum RC reads about 13% more slew than the repair's nominal extraction, and the
grade's limits come back before the stage writes its constraints. The repair found eight pins over
0.68 ns and mended them in its first round.

Route-39 is route-38 with that change; every stage before routing is the same byte for byte.
Sign-off's worst data slew fell to 0.6944 ns (``_39959_/A1``), while setup (+0.901 ns), hold
(+0.192 ns), skew (0.179 ns) and power (19.616 mW) stayed as they were (``signoff run --only`` on
the layout of commit 11d1051). Route-39 is the layout of release 1.1.
