Runs route-15 to route-24: hold margin, clock skew and the bus stages
======================================================================

Run signoff-1 passed on route-14 with three findings that we took to their causes here. Fast-corner
hold was +0.044 ns at the first flop of scan chain 0, a read register inside its placement region,
and +0.089 ns at the channel-estimate SRAM's data inputs, both short of the 0.15 ns that the flow
aims at. Clock skew was 0.420 ns against 1.348 ns of latency. The pictures of the routed layout
also showed both stages of the through bus in the south band, although the specification puts the
first within 150 um of the north pins. Every run below was made from the RTL of commit 71d028c on
the outline of route-14, at 4 threads, and rebuilt from synthesis in a clean checkout. The
figures in the table are sign-off's (``signoff run --only slack``) where the run has one, else the
flow's own report of the routed layout with capacitance scaled as sign-off scales it.

Chain heads
-----------

The scan-in net of each chain needs delay cells for hold at the fast corner, because the port's
minimum delay is 0 and the flop's clock arrives 0.5 ns later. Chain 0 began on the
southwest-most flop of its column, ``u_meas.u_chan.rdata[9]``, and the region of the read
registers is closed to every other cell, so the routed repair's delay cells could not reach it::

    0 |  0 |  0 | 0 | +0.0% | 0.031 | 0.000 | u_meas.u_chan.rdata\[9\]$_DFF_P_/SCD
    [INFO RCX-0970] The rounds end short of the target (hold), since round 3 was undone.

The stitch now starts each chain on the first lone flop of its order that no region holds, and
moves it from its place to the front (route-15). Sign-off's worst hold rose to +0.119 ns, and the
worst paths were then all SRAM data inputs.

Clock skew and the SRAM clock pins
----------------------------------

``make clock-report`` on route-14 found two causes. Seven flops arrived 0.2 ns before all others
(1.060 to 1.142 ns at slow, the rest 1.280 ns and later). The clock tree step had moved each
SRAM's clock pins onto the leaf of its read flops, as DR-9 had asked, and where that leaf was full
it moved a flop of another register onto the SRAM's old leaf, which the tree builder had placed a
level higher. Those seven flops made 0.220 ns of the 0.420 ns, and one of them, ``rdata[15]``,
cost the SRAM read path 0.395 ns of setup. The branches behind the two clock gates came 0.08 ns
late as well.

We tried two ways out. Hanging the SRAM pins one level above their read flops' leaf (route-19 and
route-20) found no parent net with room under the fanout limit of 8 for three of the four
two-port banks. Leaving the pins on the leaves that the tree builder gave them (route-21) removes
the moves, and with them the stranded flops. The builder puts those leaves a level or two above
the register leaves, so each SRAM is clocked about 0.22 ns before its read flops at slow and
0.10 ns at fast. That time goes to the read path, which had been the second worst setup path, and
to the SRAMs' input hold of about 0.36 ns at fast. Address and write data keep over 4 ns of setup.
The specification now says so in place of DR-9's shared leaf (DR-13).

A tighter skew bound for the tree builder, 0.15 ns instead of 0.3 ns, was tried on both schemes
(route-17, route-20, route-22). It cut the builder's own figure to 0.12 to 0.16 ns, but the
register skew at sign-off changed little (0.119 against 0.133 ns at slow with own SRAM leaves),
and the builder then hung the SRAMs on single-pin leaves deep in the tree, which took most of
their early clock away: setup fell from +1.209 to +1.088 ns and hold from +0.103 to +0.094 ns. The
bound stays at 0.3 ns. The gated branches are left as the builder balances them.

========================  ===========  ===========  ===========  ==========================
clk_core at slow, ns      route-14     route-23     route-26     note
========================  ===========  ===========  ===========  ==========================
register latency          1.060-1.480  1.222-1.336  1.209-1.357  ``make clock-report``
register skew             0.419        0.115        0.148
skew at fast              0.211        0.066        0.091
SRAM clock pins, mean     1.371        1.059        1.068        0.22 ns before the reads
SRAM read flops, mean     1.338        1.281        1.277
sign-off clock_skew_ns    0.420        0.114        0.148
sign-off port_skew_ns     0.288        0.067        0.091
========================  ===========  ===========  ===========  ==========================

Route-26, the layout of record (``signoff-3.rst``), has 0.033 ns more register skew at slow than
route-23. Its earliest registers are the scheduler's timebase flops at 1.209 ns and its latest the
write registers of transform bank 3, all on one leaf buffer, at 1.357 ns. The repair margins of
route-24 and route-25 changed the steps around the tree, and the tree was not studied again.

Hold margin at the fast corner
------------------------------

The routed repair extracts one nominal model, and sign-off times the fast corner on 0.88 times its
capacitance. On route-21 the repair reached 0.150 ns by its own extraction, and sign-off read the
SRAM data inputs up to 0.047 ns lower::

    u_fft.g_bank[1].u_bank.write_data[15]$_DFF_P_ u_fft.g_bank[1].u_bank.u_sram.u_macro 0.1029

Raising the routed margin for every path to 0.22 ns (route-16) took the hold cells from 1,314 to
4,820 and the cell area up by 37,000 um2, because hundreds of register paths sit between 0.15 and
0.22 ns, so that was dropped. The flow instead gives the SRAM clock pins more hold uncertainty in
its repair steps alone (``flow/repair_margins.tcl``), which sign-off's constraints do not carry.
With 0.11 ns there (route-23) the SRAM inputs cleared 0.15 ns, and sign-off's worst hold,
+0.138 ns, moved to register paths. Route-24 sized the margins from the worst slacks (0.165 ns for
the routed repair and 0.095 ns at the SRAM clock pins) and reached +0.148 ns, two picoseconds short,
on a crossing that shift mode times::

    u_rring_node.config_data[5]$_DFFE_PP_ u_rring_core.config_held_data[5]$_DFFE_PP_ 0.1481

The review of these changes (DR-15, DR-16 in the design review) timed every endpoint on both
extractions and found that sign-off reads register paths near the repair's aim up to 0.031 ns
below the repair, and SRAM inputs up to 0.059 ns below, so worst slacks were the wrong base. It
also found that a pin's hold uncertainty replaces the clock's setup uncertainty too, so the flow
had timed every SRAM input's setup without its 0.25 ns during repair, and that the stages'
constraints carried the pin values on to the final SDC. Route-25 sets the routed repair to
0.15 + 0.031 = 0.185 ns and the SRAM clock pins to 0.05 + (0.059 - 0.031) = 0.075 ns of hold
uncertainty, gives them clk_core's setup uncertainty with it, and takes both off again before
each stage writes its constraints. Sign-off's worst hold is then +0.165 ns at the fast corner in
both modes, and setup +1.207 ns. The margin costs 1,036 hold cells more than route-24, which we
keep for the stated aim; the repair cannot time the fast corner on sign-off's minimum RC, which
would need none of them.

Through-bus stages
------------------

Left free, the placer put both stages of the bus at y = 19 to 374 um, next to the south pins. The
wire from the north pins to the first stage then ran the whole height of the block inside the
4.3 ns input budget. A placement region in stripes of two rows now holds each stage within 120 um
of its own edge (route-18 on), and ``scripts/check_layout.py`` holds every stage flop within
150 um of its edge. On route-14 it fails::

    FAIL  bus stage u_shm.u_north: 97 flops, 97 over 150 um from the north edge, the farthest u_shm.u_north.out_addr[16]$_DFF_P_ at 1937.2 um

On route-21 and later the farthest first-stage flop is 127 um from the north edge. The review
found the regions 59% (north) and 42% (south) full, the input paths at 2.71 ns and the outputs
at 3.16 ns of their 4.3 ns at slow, and the stage-to-stage path, now about 1.8 mm of wire, at
5.37 ns of 8.68 ns.

Runs
----

==========  =======================================  ==========  =========  ======  ===========
run         change                                   setup, ns   hold, ns   hold    cells
                                                                            cells
==========  =======================================  ==========  =========  ======  ===========
route-14    signoff-1's layout                       +0.726 s    +0.044 s   1,263   53,784
route-15    chain heads outside regions              +0.767 s    +0.119 s   1,314   53,898
route-16    and routed hold margin 0.22 ns           +0.508 f    +0.146 f   4,820   57,404
route-17    and tree skew bound 0.15 ns              +0.642 f    +0.057 f   1,329   54,463
route-18    chain heads and bus stage regions        n/a         n/a        1,300   54,539
route-19    and SRAM pins one level up               +1.211 s    +0.110 s   1,172   54,468
route-20    and skew bound 0.15 ns                   +0.804 f    +0.096 f   1,281   54,418
route-21    and SRAM pins on their own leaves        +1.209 s    +0.103 s   1,254   54,164
route-22    and skew bound 0.15 ns                   +1.088 s    +0.094 s   1,362   54,481
route-23    route-21 with SRAM hold margin 0.11 ns   +1.218 s    +0.138 s   1,308   54,408
route-24    and routed margin 0.165 ns, SRAM 0.095   +1.217 s    +0.148 s   1,546   54,640
route-25    margins per endpoint: 0.185 ns, 0.075    +1.207 s    +0.165 s   2,582   55,649
==========  =======================================  ==========  =========  ======  ===========

An ``s`` marks sign-off's figure, an ``f`` the flow's report with scaled capacitance, which reads
setup about 0.4 ns and hold about 0.03 ns below sign-off on these layouts. Hold cells are the
instances named ``hold*``, and cells are the placed cells without fill and macros, both counted in
the final DEF. Route-18 stopped at the SRAM read report, because bank 0's clock pins found no read
leaf within reach and stayed on their own leaf, which the check then did not allow. Every run
routed with no detailed-routing marker, and global routing ended with one gcell edge one track
over its adjusted capacity, with free tracks left.

Route-25 still carried the margins in the stages' constraints, as route-24 did. Taking them off
before each stage writes its constraints came after it, in commit ab03c64, whose clean rebuild
gave a DEF byte for byte equal to route-25's, so route-25 is the layout of record.

Unchecked: route-16, route-17 and route-20 were judged on the flow's report alone. The 0.3 ns
skew bound leaves the gated branches about 0.05 ns late against the ungated ones. The flow's
own report of the routed layout reads 0.43 ns of slew at the clk_ring pad buffer's output against
the 0.4 ns clock limit, where sign-off reads 0.30 ns and passes; the two extractions differ by
about 3.5% of capacitance (``views-1.rst``).
