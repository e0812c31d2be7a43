Runs route-7 to route-14: read registers at their SRAMs, zero overflow
======================================================================

Route-6 left three things open: the SRAM read registers stood 126 to 976 um from their macros
with buffer chains on DOUT (DR-9), global routing overflowed by 53 tracks west of bank 3, and the
clk_core port net was narrowed to single width for 10 um at its Metal3 pin. The layout was also
rebuilt from synthesis of the current RTL, which gave 44,382 cells and the same outline.

The far read registers had two causes. The flow's macro placer blocked the bank channels and the
rows in front of the NRS store and the cell state, so no register could stand there, and the
placer pulled each read register towards the logic it feeds. The blockages are now removed (the
halos stay clear because their rows are cut), each short run of DOUT pins gets a placement region
over the three rows in front of it, and each read register is set down at its pin before
legalization. Regions per unit (route-8a) failed, because the placer closes a region to every
other cell, the clock and repair buffers included.

The overflow moved as each cause was removed. In route-8 it sat at the corner of bank 3, at the
channel mouths and in a column where TopMetal1 via stacks leave 12 vertical tracks. A 30% density
limit at the mouths and the corner (route-9), the banks 20 um off the east edge and deeper mouths
(route-10) brought it to 6. Moving the banks 30 um off with a thinned strip along bank 3
(route-11) pushed traffic east and went back to 44, so it was reverted. The report queue had been
placed in the north, so the DSP port wires ran up the east edge; holding it in the south band by
the DSP pins gave 1 (route-12). Tie cells of unused SRAM inputs, which sat west of a channel
mouth, were set down at their pins, which gave 0 (route-13). The clk_core pin is now a Metal5
shape at trunk width, so the trunk is double width from the pin.

Route-13 failed the clock trunk check on two leaf nets whose buffers had lost every sink to the
SRAM clock moves; route-14 removes such buffers.

=============================  ===============  ==================
                               route-6          route-14
=============================  ===============  ==================
read register to DOUT pin      126 to 976 um    27 to 47 um
buffers on DOUT nets           chains           0
global-route overflow          53               0
setup WNS, func slow           +0.936 ns        +0.726 ns
hold WNS, fast                 +0.105 ns        +0.044 ns
router and antenna markers     0                0
clock trunk check              1 net fails      passes
=============================  ===============  ==================

The hold slack fell to +0.044 ns. The worst hold path runs from ``scan_in[0]`` into the scan
input of ``u_meas.u_chan.rdata[9]``, the first flop of chain 0 and a read register inside its
region. The routed hold repair undid its rounds there because the new cells would not route; the
region, which no other cell may enter, may keep delay cells away from that pin. That was not
confirmed.

Sign-off's timing, electrical, routing, antenna, placement, macro and grid checks passed on
route-14, and so did the project's own checks. The banks standing 20 um off the east edge is a
change of the floorplan, recorded in the specification.
