Run route-1: first clock tree and trial route
=============================================

Before any full run we built trees alone. Without a skew bound the tree builder spent up to
0.79 ns of skew on timing (insertion delay 0.71 to 1.50 ns), and a 200 um buffer distance gave
19 to 21 levels and 2.4 ns. Hand-built groups around the SRAMs gave 0.8 to 4.3 ns. We kept a skew
bound of 0.3 ns, clusters of eight for the kit's fanout limit and no buffer distance.

The first full tree run was stopped after about five minutes. The SDC in the placed database had
been written before the scan stitch, so it lacked the exceptions of the lockup latches, and the
tree builder kept delaying clk_ring to fix hold on those paths. The tree step now reads
``constraints/func.sdc`` again.

The trial route that followed (route-1b) reached GDS with setup +0.185 ns and hold +0.060 ns, but
moving every SRAM clock pin onto the leaf of its read registers gave a clock slew of 1.14 ns,
because those registers stood up to 976 um away. An SRAM clock pin now moves only to a leaf within
100 um, which leaves DR-9 open until placement puts the read registers beside the macros.

========  =========  ===  ========  ========  ===  ==================
run       setup WNS  TNS  hold WNS  overflow  DRC  cells, um2 (util.)
========  =========  ===  ========  ========  ===  ==================
route-1b  +0.185 ns  0    +0.060    240       0    1,482,129 (55%)
========  =========  ===  ========  ========  ===  ==================

Figures are the flow's own report at slow (setup) and fast (hold).
