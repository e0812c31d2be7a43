Runs route-110 to route-115: both outlines from the repaired RTL
================================================================

Verification of the search count revision at its ports found eight faults of the engine's
function (FR-1 to FR-8 in ``doc/design_review.rst``). Two of them, the search metric and RSRP,
change the specified algorithm, so neither layout could take the repair on metal. The search
count of ECO 1 went into ``rtl/`` as it was, the repairs followed, and the base outline and the
wide derivative were laid out again from the one synthesis. Every run here went to GDS with
``make final`` and ``make final VARIANT=wide`` at four threads each, side by side, and its figures
come from ``signoff run ... --only slack,power,electrical`` on the final DEF. DRC is the detailed
router's marker count.

Runs
----

=========  ======  ==============================================  =======  ========  ======  =========
run        layout  RTL and change                                  setup    hold      mW      area, um2
=========  ======  ==============================================  =======  ========  ======  =========
route-110  base    search count in the RTL, no repair; release     +0.863   +0.1479   19.576  1,472,551
                   1.4's settings
route-111  wide    the same                                        +0.812   +0.1533   18.863  1,476,009
route-112  base    repaired RTL (an earlier form of the            +0.911   +0.1436   19.977  1,525,406
                   measurement unit, same function)
route-113  wide    the same                                        +1.109   +0.1552   20.402  1,535,753
route-114  base    repaired RTL; routed hold repair aimed at       +1.005   +0.1729   19.536  1,537,261
                   0.19 ns
route-115  wide    repaired RTL; tree and global-route repairs     +1.074   +0.1581   19.202  1,521,799
                   aimed at 0.5 ns of setup
=========  ======  ==============================================  =======  ========  ======  =========

Area is the flow's design area (cells, spares and macros). Every run ended with 0 DRC markers and
no antenna violation.

Route-110 and route-111
-----------------------

The search count alone moved nothing in the derivative: route-111 is route-109 again, with the same
figures, since the wide derivative was already built from the patched RTL. The base outline now
carries the search count in its base layers for the first time (release 1.3 added it on metal).
Route-110 met setup and power, and missed the hold target by 2 ps on a shift-mode hop of the status
handshake between the clocks::

    Startpoint: u_rring_core.status_addr[2]$_DFFE_PP_
    Endpoint: u_rring_node.status_held_addr[2]$_DFFE_PP_
                                        0.1479   slack (MET)

Route-112 and route-113
-----------------------

The repairs add 1,848 synthesized cells and 439 registers (38,898 to 40,746 cells): the measurement
unit's leakage and power sums, the signed RSRP arithmetic and the PCI copies (288 registers), the
held frame sum, the window age count, the 32-bit search cycle count and seven registers of the ring
node's reload. The derivative's layout check count went from 58.7% to 60.5% of its core, over the
plan's 60%, and its die cannot grow within its slot, so the plan's ceiling became 61%.

Both layouts missed a target. The base held setup (+0.911 ns) but sign-off read hold at 0.1436 ns in
both modes, a scan hop from a spare register into a gated leaf of the measurement unit's multiplier,
0.026 ns below the routed repair's own reading::

    Startpoint: spare_x02y06_sdfrbpq_2
    Endpoint: u_meas.u_cmul.im[32]$_DFFE_PP0P_
       0.7299 ^ u_meas.u_cmul.im[32]$_DFFE_PP0P_/CLK   (through clock_skew_delay_58473041)
                                        0.1436   slack (MET)

Power was over the 19.62 mW bar on both, 19.977 mW on the base and 20.402 mW on the derivative. Set
beside route-110 and route-111 by class of cell, the new registers cost almost nothing (the
measurement unit's registers 0.570 against 0.567 mW); the clock tree took the growth. The clock
skew ECO started from 0.282 ns (base) and 0.264 ns (derivative) of spread at slow and inserted
twice as many delay buffers (648 and 710, against 322 and 339), and on the derivative it sized 29
leaves up to ``sg13g2_buf_16`` where route-109 had 9:

==========================  ==========  ==========  ==========  ==========
class, mW                   route-111   route-113   route-110   route-112
==========================  ==========  ==========  ==========  ==========
clock buffers and gates     6.092       6.968       6.292       6.578
hold cells                  0.110       0.341       0.331       0.338
other logic                 1.736       2.028       2.130       2.220
==========================  ==========  ==========  ==========  ==========

Route-114 and route-115
-----------------------

The base's routed repair now aims hold at 0.19 ns, so that the hop above keeps 0.02 ns after the
difference between the repair's extraction and sign-off's. The derivative's repairs after the tree
and on the global routes aimed at 0.9 ns of setup, a choice of release 1.4 that cost 0.52 mW for
setup margin on route-102; with the repaired RTL they aim at 0.5 ns, which still leaves +1.074 ns.
Both layouts meet every sign-off goal: setup at least +0.80 ns, hold at least 0.15 ns and power at
most 19.62 mW. The power margins are small, 0.084 mW on the base and 0.418 mW on the derivative,
and the base's power moved by 0.44 mW between route-112 and route-114, whose only differences are
the routed hold aim and the earlier form of the measurement unit, so power is the figure that a
later change must check first. These two are the layouts of
record (run signoff-13).

After the run of record
-----------------------

Sign-off of record failed route-115 on clock slew at bank 3's clock pin and two M2.b markers by that
bank (``signoff-13.rst``): a spare clock gate south of the bank had joined the bank's clock leaf.
A trial layout of both outlines with the spare gates kept off nets that clock an SRAM (not
committed, since it changes the base's signed-off layout too) gave the derivative
``--only electrical,slack,power`` with electrical 19 of 19, setup +1.145 ns, 19.156 mW and hold
+0.1317 ns, below the 0.15 ns target, and its DRC still found the same two M2.b markers at
(1096.74, 469.24), so they do not come from the spare gate's wire. The base's figures of that
trial were not read. That change, with a hold aim that holds the target and a reading of the
markers, is the next layout of both.
