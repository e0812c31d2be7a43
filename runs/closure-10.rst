Runs route-119 to route-125: layouts of the mended search metric and RSRP
=========================================================================

The search metric and RSRP of release 1.5 were mended (FR-1, FR-2), which changes the measurement
unit and the search, so both partitions were laid out again. Each run went to GDS with ``make
final`` (base) or ``make final VARIANT=wide`` at four threads, and its figures come from
``signoff run ... --only slack,power,electrical`` on the final DEF. A first pair of layouts of an
RTL whose search summed L over the symbol-6 window alone, a fault that the measurement unit test
and the generated cases found, is not counted here.

Runs
----

=========  ======  ================================================  =======  ========  ======  =========
run        layout  change                                            setup    hold      mW      area, um2
=========  ======  ================================================  =======  ========  ======  =========
route-119  base    mended search metric and RSRP                     +0.781   +0.1789   20.782  1,550,327
route-120  wide    the same                                          +0.140   +0.1462   19.209  1,526,683
route-121  base    clock gate on the ring's register copy, bank      +1.214   +0.1710   18.126  1,543,633
                   load enables; setup repair in steps; routed
                   repair aiming at 1.0 ns of setup
route-122  wide    the same                                          stopped by the hold ECO: 90 endpoints
                                                                     under 0.16 ns
route-123  wide    route-122's global routes, routed repair at       +0.745   +0.1509   18.747  n/a
                   0.05 ns of setup as before
route-124  base    route-121's global routes, routed repair at       route-121's DEF, byte for byte
                   0.05 ns of setup
route-125  wide    route-122's tree; global-route repair aiming at   +1.099   +0.1564   18.849  1,562,670
                   1.0 ns of setup
=========  ======  ================================================  =======  ========  ======  =========

Area is the flow's design area (cells, spares and macros). Electrical passed 19 of 19 items on every
run that reached GDS. Route-124 and route-125 are the layouts of the release.

Route-119 and route-120
-----------------------

The base missed the power goal by 1.16 mW and the setup target by 0.019 ns, and the derivative
missed setup by 0.66 ns and hold by 0.004 ns. The base's clock cells drew 7.27 mW against 6.21 mW
on route-116: its tree came out with 40 buf_16 and 183 buf_8 right after the tree builder, against
14 and 106, and the clock skew ECO then put 1,161 cells ahead of clock cells against 768. The
mended RTL itself adds about 0.1 mW (87 registers).

The power table showed where the rest goes. Synthesis left 697 registers with a load enable
ungated, and its report counted 208 bits with "a late or untimed enable"; 203 of them are the
core-side copy of the register file in rring_core, which changes only with a config word but was
clocked every cycle (cfg_cell_pci alone 0.726 mW on 144 registers). The transform banks loaded
their write data and both request addresses every cycle, 0.85 mW on 192 registers. The copy now
has a clock gate of its own on ``config_held_valid``, and the bank registers load only with a
request, which synthesis gates. Synthesis then reported 5 bits with a late or untimed enable.

The derivative's repair after the tree left the worst path at -0.28 ns against its aim of 0.5 ns,
and its log gives the reason::

    final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.281 |       -0.4 |      2 | u_fe.product_low\[23\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed at higher prices or in the clock tree.

The repair after the tree and the one on the global routes now reach their aim in steps of at most
0.3 ns (``tools/setup_steps.tcl``). Sign-off's worst path on route-120 was the transform multiplier,
an operand register of 76 fF load feeding a chain of buf_1 and inv_1 cells that the repair had not
sized.

Route-121 to route-124
----------------------

With the gates, the base's sequential power fell from 7.83 to 6.12 mW, and the whole from 20.782
to 18.126 mW. The base's repair after the tree sized 1,017 cells and went from +0.27 to +1.10 ns.
The routed repair aimed at 1.0 ns of setup on this pair to cover the gap to sign-off (0.10 ns on
route-119, 0.22 ns on route-120). On the derivative that left hold at 0.120 ns after the routed
repair, and the hold ECO found 90 endpoints under its floor and stopped the flow (route-122). With
the aim back at 0.05 ns, route-123 finished with the hold ECO mending 5 endpoints, and route-124
gave the base's DEF of route-121 unchanged, since its routed setup already stood at +1.227 ns.

Route-123 read +0.888 ns in the routed repair but +0.745 ns at sign-off, on the transform
multiplier (``operand_q[24]`` to ``high_i[23]``). Its global routes had stood at +0.93 ns against
an aim of 0.5 ns. The derivative's repair on the global routes now aims at 1.0 ns (route-125:
+1.15 ns there, +1.165 ns routed, +1.099 ns at sign-off), for 0.10 mW more than route-123.

Route-125's clock skew ECO put 1,545 cells ahead of clock cells (1.005 mW), against 929 on the
base; its clock cells draw 7.16 mW. That is within the power goal but is the largest single
difference between the two layouts, and a later change should read it first.
