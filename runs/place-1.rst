Run place-1: first placement of the full netlist
================================================

The first synthesis of the whole RTL gave 44,358 cells against the 33,000 of the plan: 42,458
logic cells (6,312 of them flops), 1,890 buffers, two clock gates and the eight SRAMs. The
standard cells cover 662,221 um2, or 754,218 um2 with the scan flops swapped in, and the SRAMs
644,484 um2. The measurement unit (12,200 cells) and the transform (13,800 cells, about 6,200 a
butterfly) are the largest. The planned size was corrected to the real one and nothing was padded
or cut. ``NUM_BUTTERFLIES`` stays at 2, because one butterfly cannot meet the throughput limits.

The outline was sized from that area for 52% utilization with north-south 1.4 times east-west:
a core of 1386.24 x 1942.92 um in a die of 1406.40 x 1965.60 um. The bands from the north edge are
150, 290, 888 and 615 um high, the bank channels are 150.3 um between pin edges, and a straight
corridor 60 um wide fits with 85 um of width to spare.

Placed timing at the slow corner with the late derate and uncertainty, ideal clocks:

=====  =========  ===  ========
mode   setup WNS  TNS  hold WNS
=====  =========  ===  ========
func   +0.449 ns  0    -0.49 ns
shift  +17.25 ns  0    -0.49 ns
=====  =========  ===  ========

The worst setup paths are the transform multipliers (``u_fft.g_butterfly[*].u_multiplier``,
+0.46 to +0.50 ns) and ``u_meas.u_cmul.im`` to ``u_meas.ct`` (+0.449 ns). The hold misses are the
SRAM input hold time (about 0.9 ns in the library) with ideal clocks, left for repair after the
clock tree. This run met the placed slack that the plan asked for (no worse than -0.43 ns), so no
RTL path had to be cut.

Commit 8770d06. Not checked in this run: anything after placement.
