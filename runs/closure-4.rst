Runs route-40 to route-78: area recovery
========================================

Release 1.2 takes out cells that layout added to release 1.1 (route-39), with the same function,
clocks, outline and targets. ``area-1.rst`` is the baseline. Each run starts from the synthesized
netlist of release 1.1, which did not change, and goes to GDS with ``make final`` at four
threads; runs named "routed again" start from the global route of another run. Cells and area
are counted without taps, fill and macros, as ``make cell-growth`` counts them. Setup and hold
are the flow's final report (``build/reports/6_final.txt``: func at slow, func at fast), which
reads setup about 0.4 ns below sign-off. Skew is the spread of clk_core's register arrivals at
slow: for route-40 to route-49 from the flow's maximum-RC parasitics (``make clock-report``), and
from route-51 on the late arrivals that the clock skew ECO reads before it and after its last
pass. Route-51 to route-56 read them on the timer's nominal extraction, the later runs on the
wires as sign-off extracts them. Runs marked (s) took ``signoff run --only`` as well; the second
table gives those figures.

Runs
----

========  ========================================================  ======  =======  ======  ======  ==============
run       change                                                    cells   um2      setup   hold    skew
========  ========================================================  ======  =======  ======  ======  ==============
route-39  release 1.1                                               54,600  857,112  +0.425  +0.158  0.208
route-40  placement keeps none of its own repairs; hold aims 0.16   49,560  815,889  +0.596  +0.123  0.249
          ns after the tree, 0.165 ns on the routed layout
route-41  ties shared; chains stitched again by clock leaf          49,136  811,316  +0.800  +0.119  0.202
route-42  route-41 without timing-driven placement                  49,339  812,414  +0.956  +0.118  0.224
route-43  route-40 and the router's own clock tree repair           n/a     n/a      n/a     n/a     round undone
route-44  route-41, shared tie nets dont_touch (s)                  47,888  799,835  +0.973  +0.114  0.199
route-45  route-44, tree skew bound 0.05 ns                         47,359  799,655  +0.684  +0.116  0.226
route-46  route-44 without timing-driven placement                  48,075  800,914  +0.692  +0.115  0.205
route-47  route-44, tree built without timing                       47,604  801,170  +0.707  +0.102  0.326
route-48  route-44, tree skew bound 0.08 ns                         47,626  797,766  +0.682  +0.123  0.193
route-49  route-44, tree of buf_4 and larger                        47,770  803,180  +0.833  +0.135  0.253
route-50  route-44, setup repair told not to buffer; SRAM hold      47,878  801,047  +0.852  +0.127  n/a
          uncertainty 0.06 ns more
route-51  route-44 routed again with the first skew ECO             47,983  800,952  +0.973  +0.116  0.191 to 0.147
route-52  setup repairs size and swap only, skew ECO                47,637  802,549  +0.786  +0.109  0.213 to 0.152
route-53  route-44 routed again, ECO that watches siblings (s)      47,986  801,074  +0.973  +0.130  0.191 to 0.152
route-54  route-52, placement density 0.68                          47,301  797,420  +0.336  +0.082  0.194
route-55  route-44 routed again, ECO on maximum-RC wires (s)        47,989  801,241  +0.972  +0.116  0.212 to 0.161
route-56  route-52, setup moves with logic rebuilt                  47,585  802,159  +0.738  +0.109  0.224 to 0.126
route-57  route-44 routed again, ECO at slow and fast               47,966  800,987  +0.972  +0.085  0.212 to 0.187
route-58  route-44 routed again, ECO within the slew limit          47,989  801,286  +0.972  +0.132  0.212 to 0.187
route-59  route-52 without timing-driven placement                  47,722  802,897  +0.383  +0.115  0.212
route-60  route-59, ties within 60 um                               47,607  801,682  +0.206  +0.106  0.200
route-61  balanced trees on the high-fanout nets                    n/a     n/a      n/a     n/a     stopped
route-62  route-61 mended, ties within 60 um                        47,962  807,693  +0.508  +0.131  0.266 to 0.200
route-63  route-52, ties within 60 um, ECO with buffers ahead       47,595  801,578  +0.555  +0.103  0.278 to 0.256
          of early leaves
route-64  route-63, placement density 0.65, buffers ahead of        47,600  804,037  +0.695  +0.113  0.193 to 0.162
          gates too
route-65  route-64 at density 0.62, no routability target           47,705  802,912  +0.747  +0.130  0.262 to 0.163
route-66  route-64 at 0.62; hold aim 0.12 ns after the tree; SRAM   47,435  800,519  +0.541  +0.116  0.261 to 0.150
          0.045 ns more (s)
route-67  route-66, ECO with buffer kinds and parent buffers (s)    47,423  801,012  +0.540  +0.116  0.261 to 0.150
route-68  route-67, routed hold aim 0.17 ns, ECO span 0.13 ns (s)   47,633  803,892  +0.512  +0.125  0.261 to 0.130
route-69  route-68 routed again, ECO in two rounds (s)              47,645  804,394  +0.512  +0.113  0.261 to 0.130
route-70  route-69 with ties within 40 um (s)                       47,801  804,351  +0.748  +0.102  0.224 to 0.130
route-71  route-70, ECO buffers of least power first, routed        47,869  804,421  +0.755  +0.109  0.224 to 0.130
          repair on exact extraction (s)
route-72  route-71 without the skew ECO (s)                         47,778  803,852  +0.769  +0.108  0.224
route-73  route-71, hold aim 0.16 ns after the tree, ECO span       48,342  808,520  +0.695  +0.124  0.236 to 0.120
          0.12 ns (s)
route-74  route-73 with ECO span 0.13 ns (s), record signoff-6      48,143  807,794  +0.653  +0.124  0.236 to 0.130
route-75  route-74 with ECO span 0.135 ns (s)                       47,992  805,563  +0.747  +0.120  0.125 at end
route-76  route-74, ECO's new nets under the trunk rule             48,143  807,794  +0.653  +0.124  0.236 to 0.130
route-77  route-76, hold aim 0.14 ns after the tree (s), release    47,784  803,137  +0.677  +0.134  0.197 to 0.130
          1.2
route-78  route-74, every cell but the ECO's locked while the ECO   48,137  807,749  +0.653  +0.124  0.236 to 0.130
          legalizes
========  ========================================================  ======  =======  ======  ======  ==============

Sign-off figures of the runs marked (s): setup at slow, hold at fast with minimum RC, both
modes; register skew as sign-off's latencies of the clk_core registers, at slow and at the worst
corner; power on the workload at typical.

========  ======  =======  ==========  ===========  ========
run       setup   hold     skew slow   skew worst   mW
========  ======  =======  ==========  ===========  ========
route-39  +0.901  +0.192   0.179       0.179        19.616
route-44  +1.357  +0.1387  0.174       0.174        n/a
route-53  +1.357  +0.1554  0.152       0.162 fast   n/a
route-55  +1.357  +0.1493  0.146       0.162 fast   n/a
route-66  +0.982  +0.1499  0.153       0.153        n/a
route-67  +0.977  +0.1501  0.153       0.153        n/a
route-68  +0.955  +0.1536  0.162       0.162        19.979
route-69  n/a     n/a      0.144       0.144        20.116
route-70  +1.219  +0.1315  0.160       0.172 fast   19.515
route-71  +1.218  +0.1315  0.164       0.172 fast   19.474
route-72  +1.218  +0.1297  0.183       0.183        19.455
route-73  +1.142  +0.1577  0.134       0.137 fast   19.783
route-74  +1.110  +0.1591  0.142       0.142        19.633
route-75  n/a     n/a      0.157       0.187 fast   n/a
route-77  +1.118  +0.1582  0.134       0.156 fast   19.459
========  ======  =======  ==========  ===========  ========

What each change came to
------------------------

**Placement repair (item 4).** Route-39's timing-driven placement made two repairs at overflow
0.29 and 0.17, before the cells had spread, and kept their 6,172 buffers and inverters on paths
with over 1 ns of slack (``area-1.rst``). With none kept (route-40) the placement repair
buffers the spread placement for slew, capacitance and fanout alone: 5,190 buffers in 2,355 nets,
49,560 cells against 54,600. Placement without timing (route-42, route-46, route-59) keeps
synthesis's 799 buffers and gives up setup; density 0.68 and 0.65 (route-54, route-64) and the
default routability target (route-65) moved the buffer count by under 100 and cost setup, so
the settings of release 1.1 stay. After the tree, the setup repair took out 2,367 of these
buffers and put 2,779 back with over 0.6 ns of slack in hand (route-44), and did the same when
told not to buffer (route-50); it now only sizes and swaps pins (route-52). Logic rebuilding
among its moves gained nothing (route-56).

Of the 5,190 buffers, the trees of ``scan_en`` (6,919 pins) and the two resets (3,622 and 994
pins) take about 1,900, against about 1,550 for trees at the fanout limit of 8; the rest serve
about 2,300 nets whose loads lie 100 to over 600 um from their driver: the through bus, the
transform's butterflies in the south against its banks in the east, and read registers at the
SRAM pins. Balanced trees built on a Hilbert curve for the seven nets over 64 pins (route-61,
which stopped on an unshared variable, and route-62) took 1,605 buffers, the repair hung 245 more
on them for slew, and the layout came out with 47,962 cells and a deeper clock tree, so they were
dropped (the script is not kept).

**Ties (item 5).** The placement repair merges only ties that stand close and left 1,976 ties,
one per SRAM pin. ``flow/share_ties.tcl`` gives up to eight tied pins within 40 um one tie: 699
ties. The tree builder split them again by a wire rule of its own (1,338 added on route-41), so
the shared nets are dont_touch (route-44). Within 60 um, 570 ties stayed (route-60, route-68), but
that placement gave a clock tree 0.25 ns deeper: route-68 took 19.98 mW against route-70's 19.52
mW with 40 um, so 40 um stands.

**Scan order and hold aims (items 2 and 3).** ``flow/scan_restitch.tcl`` stitches the chains
again once the tree is built: flops on one leaf net follow each other, leaves behind one gate
follow each other, and each step goes to the nearest leaf left. Hops between leaves fell from
3,530 to about 1,090 and between gates from 2,551 to about 620, the chains are 1586, 1586, 1586
and 1587 flops, and the scan test passes on them (route-41 on). With that, the hold repair after
the tree aims at 0.16 ns instead of 0.2 ns: 1,257 cells there against 4,672 on route-39. At 0.12
ns it inserted 828 (route-66), but on route-72 a scan hop between two gates stayed at 0.128 ns
through the routed repair, which sign-off read as 0.130 ns, so 0.16 ns stands. The routed repair
aims at 0.17 ns: at 0.165 ns sign-off read flop paths up to 0.011 ns and shift paths between the
clocks 0.015 ns below it (route-44, route-66). The SRAM inputs take 0.045 ns of hold uncertainty
more than the rest: with 0.025 ns more sign-off read 0.1387 ns at a transform bank (route-44),
with 0.06 ns more at least 0.178 ns at the SRAMs (route-53). The repairs choose among buffers and
the kit's three delay cells themselves; ``dlygate4sd3_1`` stands where more than a buffer's delay
is needed, on most SRAM inputs and the ports of the through bus.

**Register skew (item 6).** The tree builder's own knobs did not help: skew bounds of 0.05 and
0.08 ns, a tree without timing and a tree of large buffers (route-45 to route-49) gave 0.193 to
0.326 ns, and its repair of a routed tree undid its only round (route-43). The late registers are
late only once routed: their latency at the tree stage and at global route correlates with the
routed one at 0.74. ``flow/clock_skew_eco.tcl`` therefore works on the routed layout, on the
wires as sign-off extracts them (``flow/eco_common.tcl``: the kit's rules, the vias' resistance
and 1.12 or 0.88 times the capacitance). Leaves after the window that holds the most registers
get stronger drivers, or their parents or grandparents do; leaves before it weaker ones, or a
buffer ahead, within a clock-pin slew of 0.21 ns at slow (route-53 broke sign-off's 150 ps at
typical by downsizing); the changed nets are routed again and the routed repair follows. Its
forms:

* Nominal extraction (route-51 to route-56) read 0.150 ns where the flow's maximum-RC parasitics
  read 0.220 ns: the first ECOs balanced the wrong wires.
* Balancing slow and fast together (route-57) let the fast window block the slow moves; the
  flow's early arrivals at fast read 0.123 ns where sign-off read 0.162 ns (route-55), so only
  slow is balanced.
* Late registers behind a weak clock gate or on a slow trunk cannot be sped up, so the window
  rises to them and early leaves are brought up to within the span below them (route-63 on).
* The routing of the changed nets moved the latencies again (0.130 ns read before, 0.156 ns
  after on route-69), so the ECO runs twice, the second time on the new wires.
* Buffers of high drive first cost about 3 uW each (route-68 to route-69: +0.14 mW for 43
  buffers); least power first costs next to nothing (route-71 against route-72: 0.02 mW).

Route-77 spends 22 buffers ahead of clock cells and 42 size steps in two rounds, and sign-off reads
0.134 ns at slow, 0.154 ns at typical and 0.156 ns at fast, against 0.179, 0.111 and 0.093 ns in
release 1.1.

Own checks after sign-off
-------------------------

The run of record of route-74, signoff-6 (commit 8331d6d), passed sign-off, but ``make signoff``
failed on two of the project's own steps:

* The clock trunk check found the clk_ring trunk from the second pad to the fifth with 30.7 um of
  Metal4 and 45.8 um of Metal5 at 0.2 um, where the router tapered it to the default width along
  the east edge, between the banks and the ring's pins; the rest of its 1,005 um kept 0.4 um. The
  same net was whole on route-70 to route-72, whose hold repair after the tree aimed at 0.12 ns,
  and tapered again on route-76 and route-78; route-73 had that net, a net of the tree and a net
  of one of the ECO's own buffers, which took no trunk rule then. The ECO's new nets now take the rule, and the
  repair after the tree aims at 0.14 ns: route-77 keeps every trunk at 0.4 um.
* ``make paths`` stopped on a crossing path that begins at a lockup latch, whose kind the report
  gives on the start point's own line; the excerpt script now takes it.

Locking every cell but the ECO's during its legalization (route-78) left the tapered trunk as it
was, so the taper comes from routing that the ECO does not redo; that change is not kept.

Release 1.2 and its misses
--------------------------

Route-77 is the layout of release 1.2 (``signoff-7.rst``). Against route-39: 47,784 cells instead
of 54,600, 803,137 um2 instead of 857,112, register skew 0.134 ns at slow instead of 0.179 ns,
19.459 mW instead of 19.616 mW, hold +0.158 ns, setup +1.118 ns. One target is missed:

* Cells: 47,784 against at most 47,000, 1.7% over. Three attempts (placement repair without its
  early buffers and setup repairs that do not buffer, balanced trees on the high-fanout nets, and
  placement density and routability) and the tie span left the count between 47,300 and 48,400.
  What stays is the placement repair's 5,190 buffers on high-fanout nets and long wires (the
  trees of ``scan_en`` and the resets alone take about 1,900), about 1,500 hold cells, of which
  the SRAM inputs take about 750 for the macros' 0.37 ns of hold, and the ECO's clock buffers.

Register skew at typical and fast is 0.154 and 0.156 ns, above release 1.1's 0.111 and 0.093 ns;
the ECO balances slow, where the target stands, and sign-off's ``clock_skew_ns``, the worst corner,
is the fast one's 0.156 ns. Route-75 (span 0.135 ns) had fewer cells, 47,992 against route-74's
48,143, but sign-off read 0.157 ns at slow and 0.187 ns at fast, because the ECO's steps fall
differently once the wires are routed again.
