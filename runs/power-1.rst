Power-1: where the power goes, before and after the clock gates
===============================================================

Release 1.0 took 38.24 mW in sign-off's power check: the typical corner, the final netlist with
its extracted parasitics, and the activity of the bench's workload run at 8.6806 ns. The workload
(``+test=workload``) runs 713,806 clk_core cycles, 6.196 ms, of tracking with 11,823 samples, 200
report words and 39 ring writes, and two window searches after wakes of 42,909 cycles each. The
searches take 85,818 cycles, 12.0% of the run. Sign-off averages the activity over the whole run,
so its figure does not split search from tracking.

The tables come from ``make power-report`` (``scripts/power_breakdown.py``), which reads
sign-off's per-instance power table (``power/instances.tsv``), the workload's activity and the
final netlist and DEF. Before is release 1.0's layout, route-26, rebuilt from commit e369c7b;
sign-off ``--only power`` on it gave 38.235 mW again. After is route-38 (run signoff-4,
``closure-3.rst``). Release 1.1 is route-39, which differs from route-38 only by the repair of
eight nets after routing and takes 19.616 mW against 19.617 mW (run signoff-5); its power report
is ``signoff-5-power.txt``. A register counts as quiet when its output changes on fewer than one
cycle in 50, which is under 1% of its clock pin's transitions; with that rule the before figures
are 3,473 quiet enabled registers and 15.62 mW. The clock tree is every buffer, inverter and clock
gate between a clock pin of the block and the clock pins of registers and SRAMs.

By class
--------

====================  ==========  ==========
class, mW             route-26    route-38
====================  ==========  ==========
registers             24.28       7.71
clock tree            7.91        6.00
- above the gates     7.70        4.85
- the gates           0.00        0.95
- behind the gates    0.20        0.21
SRAMs                 3.05        3.05
logic                 3.00        2.85
total                 38.24       19.62
====================  ==========  ==========

The registers' own clock pins are most of their power, and the gates take it away wherever the
register does not load. Behind 561 gates the tree buffers switch only with their gate open, so
that part of the tree stays at 0.21 mW although it now holds 669 cells. The tree above the gates
drives 561 gate clock pins and 1,221 register clock pins of clk_core, where release 1.0's drove
5,005 register pins, and fell from 842 cells and 7.70 mW to 407 cells and 4.85 mW. The gates
themselves take 0.95 mW, about 1.7 uW each.

By unit
-------

Register and SRAM power by unit; the clock tree, repair and hold buffers are layout cells, and
the flattened logic of synthesis belongs to no unit.

=================  ==========  ==========
unit, mW           route-26    route-38
=================  ==========  ==========
u_meas             7.36        0.65
u_fft              5.77        5.41
u_sched            3.61        0.52
u_rpt              2.49        0.04
u_nrs              1.94        0.27
u_rring_core       1.90        1.23
u_shm              1.51        1.51
u_smp              1.48        0.34
u_rring_node       0.66        0.66
u_fe               0.61        0.13
layout cells       10.41       8.35
synthesis logic    0.50        0.50
=================  ==========  ==========

By register group
-----------------

Registers on clk_core by load enable and activity. Enabled registers are those to which
synthesis gave a load enable (``$_DFFE_`` in the name).

============================  ===============  ===============
group                         route-26         route-38
============================  ===============  ===============
enabled, quiet, ungated       3,473  15.62 mW  347    1.68 mW
enabled, quiet, gated         170    0.09 mW   3,914  0.15 mW
enabled, busy                 15     0.07 mW   47     0.03 mW
free-running, quiet           946    3.95 mW   336    1.46 mW
free-running, busy            1,335  3.89 mW   1,303  3.72 mW
============================  ===============  ===============

On clk_ring 345 enabled and 55 free-running registers take 0.66 mW in both layouts. The ring's
registers change only on a ring write, but their enables come from the ring input pins and
synthesis leaves them ungated.

The 347 quiet enabled registers that stay ungated on clk_core are mostly the ring's core side
(238, 1.17 mW), the NRS unit (38) and the measurement unit (35). Synthesis reports 209 bits whose
enable it finds late or untimed, and 139 bits that it reports as small sets and leaves ungated
although the smallest group is one bit. Gating all of them would take at most another 1.7 mW less the gates'
own power.

The quiet free-running registers that still run are 326, 1.46 mW, spread over the transform's
control, the scheduler's timebase and the measurement unit's pipeline tags, none larger than 24
registers. The pipelines that load only valid data now (the complex multiplier, the single-port
SRAM read registers, the front end's sample register and the ring's status bytes) took 610 of the
946 quiet free-running registers off the clock. On otherwise equal settings that took power from
22.96 mW (route-31) to 19.95 mW (route-32), 3.01 mW.

Clock gates
-----------

The gates come from synthesis (``tools/synth.tcl``) on the enables that the RTL already has, and
the two that the RTL instantiates stay. Gates in the RTL would have meant a wrapper instance for
every enable group in every unit, and enables that the RTL writes as ``if`` are followed by
sign-off's RTL proof and equivalence check on the gated netlist without hints (signoff-4 passed
both), and by eqcheck with the synthesis stages as hints.

Every enable is gated, however few registers it has. On the workload a gate costs about 2.5 uW,
1.7 uW of its own and 0.8 uW for its 5.0 fF clock pin on the tree, and a quiet register's clock
about 4.8 uW, 4.3 uW of its own and 0.5 uW for its 2.9 fF pin. A gate therefore pays for itself
from one register while its enable is on in under about half the cycles, and no enable reaches 13%
on the workload. Route-28 to route-37 gated only groups of four or more (519 gates), on the
earlier estimate that a gate costs one and a half registers, which the table below does not bear
out (DR-23). Eight bits is the kit's fanout limit, so a larger group gets a gate for each eight.

==========================================  ==========================================
figure                                      route-38
==========================================  ==========================================
gates                                       561: 559 from synthesis, 2 in the RTL
registers behind a gate from synthesis      2: 7 gates, 3: 33, 4: 28, 5: 29, 6: 19,
                                            7: 67, 8: 375, and one with eight flops and
                                            the clk_core scan lockup latch, which the
                                            stitch hangs on its last flop's clock
registers behind the RTL's gates            rotator 48, transform 716
registers behind any gate                   4,726 of 6,347, 74.5%
enable duty on the workload                 median 0.0001; 402 gates under 0.001, 482
                                            under 0.01, 554 under 0.05; highest 0.1265
                                            (the transform's gate and the two gates
                                            of its control's cycle count)
power of the gates                          0.95 mW, 1.69 uW a gate on average
==========================================  ==========================================

Each gate's registers and duty are in the report of the run of record. Every gate is held open by
scan_en on its test enable during shift, and in the capture cycle it follows its enable
(``doc/test.rst``).

Target
------

Release 1.1 takes at most 24 mW. Gating the quiet enabled registers alone gave 22.95 to 23.13 mW
(route-28 to route-31), and with the pipelines' valid enables 19.95 to 20.20 mW (route-32 to
route-37). Gating every enable group, however small, took route-38 to 19.62 mW, 48.7% below
release 1.0.

Not checked: power at the slow and fast corners, glitch power (sign-off simulates without cell
delays), and the scan shift's power, which the own IR check reads from its own activity.
