Runs route-116 to route-118: the derivative's clock slew and M2.b markers, hold ECO, spare reach
================================================================================================

Run signoff-13 failed the wide derivative (route-115) on clock slew at transform bank 3's clock pin
and on two M2.b markers by that bank's north edge, and the base (route-114) failed the own spare
reach check with six hold cells beyond 100 um. Each run here went to GDS with ``make final`` (base)
or ``make final VARIANT=wide`` at four threads, from the synthesis of commit 1ea754b (the RTL is
unchanged since), and its figures come from ``signoff run ... --only slack,power,electrical`` on the
final DEF, DRC from ``signoff run ... --only drc``, the spare reach from ``make spare-reach``.

Causes
------

Clock slew (route-115). flow/post_cts.tcl joins each spare clock gate to the free-running clk_core
net with room that has a pin nearest to it, and measured to instance origins. A macro's origin is its
south-west corner, so a gate south of bank 3 seemed next to the bank's clock leaf, whose pin is on
the bank's north edge, and the leaf's wire ran round the macro: 0.6635 ns at B_CLK at slow against
0.5952 ns. Nets that clock an SRAM now take no spare gate, and distances run between pins.

M2.b markers (route-115 and the session-13 trial). Both markers are edge pairs 0.04 um apart at the
top of bank 3's pins A_DIN[5] (x 1096.76 to 1097.02 um), A_BIST_DIN[5] (1096.25 to 1096.51) and
B_BIST_DIN[5] (1095.74 to 1096.00), read in the checked GDS with KLayout. All three pins were on one
shared tie net (net1490, an sg13g2_tielo), since flow/share_ties.tcl grouped up to eight nearest
tied pins, and the router joined the neighbours by Metal2 jumpers across the pins' ends at y 469.34
to 469.55 um, whose shapes stand 0.01 um apart in height and leave a notch against the next pin's
edge. Pins of one tie group now stand at least 0.75 um apart, so that no two neighbours on a
macro edge (0.51 um apart) share a net; the ties grew from 673 to 685 (derivative) and 708 to 721
(base).

Spare reach (route-114). The six hold cells sat on output ports by the east edge at x 1390 to
1394 um, y 347 to 389 um, 95 um east of their output buffers, and the nearest clusters stood 108
and 148 um away. Clusters were added for cells of the global placement only. The base's plan now
also counts points every 20 um along the free rows (record ``spare_row_step``), which added two
clusters; a scan of route-114 had found 30 such points beyond 100 um, all by that edge.

Hold. With the spare gates kept off the SRAM clocks (the session-13 trial), the routed repair left
the derivative's scan hop into ``u_fe.nco_phase[14]`` at 0.127 ns through six rounds, two of them
undone, and sign-off read 0.1317 ns. flow/hold_eco.tcl now follows the routed repair: endpoints that
the repair leaves under 0.16 ns get one delay cell each on the repair's own wires and margins.

Runs
----

=========  ======  ================================================  =======  ========  ======  =========
run        layout  change                                            setup    hold      mW      area, um2
=========  ======  ================================================  =======  ========  ======  =========
route-116  base    spare gates off SRAM clocks, pin distances; tie   +0.973   +0.1776   19.620  1,538,929
                   pins 0.75 um apart; row points every 20 um; hold
                   ECO (no endpoint)
route-117  wide    the same                                          +0.569   +0.1619   19.663  1,517,579
route-118  wide    route-117 without row points; hold ECO mended     +0.901   +0.1537   19.562  1,522,327
                   two SRAM inputs
=========  ======  ================================================  =======  ========  ======  =========

Area is the flow's design area (cells, spares and macros). Power on route-116 is 19.6195 mW in
sign-off's figures, 0.0005 mW within the 19.62 mW goal. Every run ended with 0 detailed-router
markers and no antenna violation. Electrical passed 19 of 19 items on all three.

Route-116 and route-117
-----------------------

The base met every goal, and sign-off's DRC passed (3 of 3); ``make spare-reach`` read the farthest
cell at 98.66 um. The derivative met hold and electrical but missed the setup goal (+0.80 ns) and
the power goal. Its worst path is the transform multiplier, whose operand register drives 70 fF and
a buf_1 that drives 84 fF more, 1.37 ns between them::

    Startpoint: u_fft.g_butterfly[1].u_multiplier.operand_q[22]$_DFF_P_
    Endpoint: u_fft.g_butterfly[1].u_multiplier.high_q[23]$_DFF_P_
      0.7374    2.2568 ^ u_fft.g_butterfly[1].u_multiplier.operand_q[22]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.6294    2.8862 ^ load_slew105635/X (sg13g2_buf_1)
                                        0.5689   slack (MET)

Its clock cells took 6.615 mW against 6.087 mW on the session-13 trial, whose tree differed in the
leaf buffers (81 buf_1 against 74 buf_2) and in the clock skew ECO's cells (391 and 11 buf_8 against
302). The row points had added four clusters to the derivative, whose cells had all stood within
reach on route-115 (96.49 um), so its plan leaves them out (``spare_row_step 0``).

Route-118
---------

Without the row points the derivative has 150 clusters as on route-115, and its routed cells lie
within 97.49 um. The hold ECO found two SRAM data inputs that the repair's rounds had left under
the floor (0.1212 and 0.1243 ns with the SRAM hold margin) and mended them with
sg13g2_dlygate4sd1_1 (0.2117 and 0.2094 ns once routed). Setup +0.901 ns, hold +0.1537 ns (a
status handshake hop between the clocks), 19.562 mW: every goal is met, with 0.101 ns of setup,
0.0037 ns of hold and 0.058 mW of power to spare.

Route-116 and route-118 are the layouts taken to the run of record, signoff-14, which rebuilt both
to the same final DEFs and signed both off (``signoff-14.rst``).
