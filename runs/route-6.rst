Run route-6: first layout to pass sign-off's timing and routing checks
======================================================================

Route-6 placed the database of run place-1 again with the tree, repair and routing settings of
route-1 to route-4, and reached GDS in 8 minutes 44 seconds at eight threads. Sign-off's slack,
clocks, electrical, parasitics, routing, antenna and placement checks passed on it.

=====  ======  =========  ========
mode   corner  setup WNS  hold WNS
=====  ======  =========  ========
func   slow    +0.936 ns  +0.312 ns
func   typ     +2.222 ns  +0.215 ns
func   fast    +2.802 ns  +0.105 ns
shift  slow    +18.014    +0.312 ns
shift  typ     +18.731    +0.215 ns
shift  fast    +18.868    +0.105 ns
=====  ======  =========  ========

The clock insertion delays are 1.344 ns (slow) and 0.586 ns (fast) for clk_core, and 1.388 and
0.584 ns for clk_ring, within 44 ps and 2 ps of each other (DR-6). Skew is 0.195 ns, the worst
clock slew 102 ps and the port skew 0.086 ns. The layout has 53,323 cells with 828,328 um2 of cell
area, 54.7% of the core.

Still open after this run:

* DR-9: the SRAM read registers stand 126 to 976 um from their macros, with buffers on DOUT.
* Global-route overflow of 53 tracks in one spot west of bank 3, where the north-south wires pass.
  Detailed routing cleared it, but the flow's rule is zero overflow before detailed routing.
* The clk_core port net runs 10.1 um of Metal4 at single width where the router narrows the
  trunk to the Metal3 pin, which the clock trunk check rejects.
* DRC and LVS did not finish in this run, and the RTL had moved on since the placement.

Commit 0f6d2df (settings); the layout came from the placement of commit 8770d06.
