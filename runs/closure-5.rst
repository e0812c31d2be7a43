Runs route-79 to route-86: the cell count of release 1.2
=========================================================

Route-77, the first layout of release 1.2 (``closure-4.rst``, ``signoff-7.rst``), held 47,784
placed cells against the release's limit of 47,000. This record finds where the cells that the
layout adds come from on route-77's own stage databases, tries three changes, alone and
together, and gives the layout that meets the limit, route-86. Every run starts from the
synthesized netlist of release 1.1, which did not change, and goes to GDS with ``make final`` at
four threads. Cells and area are counted without taps, fill and macros, from each run's
``6_final.odb``. Setup and hold are the flow's final report (func at slow, func at fast), which
reads setup about 0.45 ns below sign-off and hold lower than sign-off. Skew is the spread of
clk_core's register arrivals at slow that the clock skew ECO reads before its first pass and after
its last, and "ECO buffers" is the count of its buffers ahead of clock cells at the end.

Where the cells come from
-------------------------

These probes ran the place-and-route tool's repair commands on route-77's databases
(``3_3_place_gp.odb`` for the placement repair, ``4_cts.odb`` routed globally for the repair on
global routes), with the flow's libraries, constraints and wire values, and counted what the
repair inserted. None of them changed a committed layout.

* **Placement repair.** The flow's call (slew and capacitance margins 20%) inserts 5,190 buffers
  in 2,355 nets: about 1,000 that the tool names for fanout and 4,200 for load slew, of which the
  trees of ``scan_en`` (6,909 pins) take 1,177, the core reset (3,622 pins) 689 and one more reset
  net 71. The count barely moves with the margins: 5,180 at 10%, 5,305 at 0%; 5,189 with cell
  footprints free; 5,028 with the tool's cures against switching neighbours off, which were kept,
  since they guard the SRAM inputs and resets.
* **Buffers that no limit needs.** 859 of the buffers named for fanout split nets that would have
  at most 8 loads without them, such as scan flops' outputs with seven or eight loads and about
  0.3 ns of slew. Taken out, a second call of the repair at no margin found 7 slew and 5 fanout violations
  and inserted 873 buffers again; with ``-spare_tight_limits``, with the timer's plain estimate or
  with buffer pruning off it inserted 869 to 873. The tool reports such nets as meeting their
  limits too narrowly for what routing may add, and has no setting that leaves them.
* **Repair on the global routes.** 351 buffers for 39 slew violations at the 20% margin, 315 of
  them on nets of seven or eight loads, 140 in the ``scan_en`` tree; at no margin 437 buffers for 9
  slew violations.
* **SRAM inputs.** The tree clocked the transform banks at 1.47 ns at slow against a register mean
  of 1.35 ns, and the single-port SRAMs at 1.10 to 1.19 ns; counted back from each input pin in
  the final netlist, their inputs held 805 hold cells on 358 pins. Their setup slack was 3.4 to 6.8 ns, the read paths from
  DOUT 1.35 to 2.6 ns, and DOUT follows the clock by 2.34 ns at fast.
* **Power recovery after the tree** (``repair_timing -recover_power 100`` with a setup margin of
  1.0 ns) took its own changes back: no area saved.

Runs
----

========  ===========================================================  ======  =======  ======  ======  ==============  ====
run       change                                                       cells   um2      setup   hold    skew            ECO
========  ===========================================================  ======  =======  ======  ======  ==============  ====
route-79  route-77, each SRAM's clock from the tree's net nearest the   48,354  807,640  +0.796  +0.103  0.305 to 0.130  750
          leaves that arrives 0.7 ns before the register mean, through
          a buffer at its pins
route-80  route-77 without the repair of limits on global routes       47,882  804,167  +0.693  +0.081  0.212 to 0.130  360
route-81  route-79 and route-80                                         48,022  805,113  +0.775  +0.119  0.310 to 0.130  771
route-82  route-80 with the repair buffers that no limit needs taken   46,600  793,098  +0.579  +0.115  0.255 to 0.127  363
          out after the placement and post-tree repairs (s)
route-83  route-82, SRAM clocks from a tree of their own at the root    46,439  790,207  +0.584  +0.100  0.229 to 0.130  442
          buffer's input (s)
route-84  route-82, hold aim 0.17 ns on the global routes              46,971  795,551  +0.579  +0.065  0.258 to 0.131  559
route-85  route-83, hold aim 0.17 ns on the global routes (s)          46,659  791,726  +0.598  +0.111  0.244 to 0.130  435
route-86  route-82, hold aim 0.16 ns on the global routes (s)          46,713  793,510  +0.575  +0.088  0.256 to 0.130  387
========  ===========================================================  ======  =======  ======  ======  ==============  ====

Sign-off figures of the runs marked (s), from ``signoff run --only slack,clocks,power`` (and
``electrical`` for route-85 and route-86): setup at slow, hold at fast with minimum RC, both
modes; register skew as the spread of sign-off's clk_core sink latencies at each corner; power on
the workload at typical.

========  ======  =======  ==========  =========  =========  ========
run       setup   hold     skew slow   skew typ   skew fast  mW
========  ======  =======  ==========  =========  =========  ========
route-77  +1.118  +0.1582  0.134       0.154      0.156      19.459
route-82  +1.054  +0.1492  0.137       0.147      0.141      19.298
route-83  +1.057  +0.1119  0.151       0.151      0.143      19.363
route-85  +1.065  +0.1551  0.153       0.157      0.149      19.388
route-86  +1.038  +0.1596  0.141       0.144      0.142      19.285
========  ======  =======  ==========  =========  =========  ========

What each change came to
------------------------

**SRAM clocks early (route-79, route-83, route-85; dropped).** Taking each SRAM's clock from a net
of the tree that arrives 0.7 ns before the register mean cut the hold cells of the repair after
the tree from 971 to 615, but the long branches from those nets to the SRAMs loaded them, the
registers behind them came later, and the routed skew rose to 0.305 ns; the clock skew ECO spent
750 buffers to bring it back. A tree of the SRAMs' own from the input of the root buffer, where
every register's clock path is common, left the tree alone but clocked the transform banks at
0.77 to 0.83 ns and the far single-port SRAMs at up to 1.16 ns, cut the hold cells after the tree
to 760 against 882, and gave 0.151 and 0.153 ns of register skew at slow at sign-off in both runs
that had it, over the limit of 0.15 ns. The SRAMs keep the clocks of release 1.2.

**No repair of limits on global routes (route-80 on).** The flow's repair step on the global
routes is skipped and its timing repair runs alone (``flow/grt_repair.tcl``); limits are repaired
on extracted wires after detailed routing, where the routed repair inserted 15 to 37 buffers for
the nets that broke one on route-80 to route-86. On route-80 the 351 buffers on the global routes
became none, but the clock skew ECO added 360 buffers on that routing, so the count rose.

**Repair buffers taken out (route-82 on).** ``flow/trim_buffers.tcl`` takes out the buffers that
the repair names for fanout and load slew where the merged net keeps at most 8 loads, slew within
0.64 ns (the grade's 0.8 ns less the 20% margin) at every pin at slow, and 0.5 ns of setup slack
through its driver; nets with a port or an SRAM pin, clock nets and dont_touch nets are left. A
batch whose removals break a bound is taken back whole and tried again without them, and the
step stops the flow if the slew, capacitance and fanout violations after it name a pin that
those before it did not. On route-86 it took out 1,116 of 2,034 candidates after the placement
repair and 991 of 1,954 after the repair that follows the scan stitch after the tree, which had
put 1,032 in again. Run on route-77's placement with the slew bound widened to 1.6 ns (a margin
of -100%), the step stopped with FLW-0062 and named the loads that its removals had pushed over
0.8 ns, so the final check is seen to fail on a bad input.

**Hold aims on the global routes (route-84 to route-86).** With the aim of 0.14 ns there, as after
the tree, the routed repair was left with endpoints that it could not mend: its rounds put back
the cells round a hold fix whose routing broke a rule, and sign-off read +0.1492 ns on route-82
(``u_sched.u_timebase.tb_slot[0]`` to ``u_fe.smp_slot[0]``) and +0.1119 ns on route-83 (the
through bus's input ``shm_in_addr[17]``). At 0.17 ns (route-84) the same happened with 258 more
cells; at 0.16 ns the routed repair reached its aim of 0.17 ns in two rounds and sign-off read
+0.1596 ns.

Route-86
--------

Route-86 is the settings of commit 710bdef: 46,713 placed cells, 793,510 um2, setup +1.038 ns,
hold +0.1596 ns in both modes, register skew 0.141 ns at slow, 0.144 ns at typical and 0.142 ns
at fast, 19.285 mW, and sign-off's electrical check passed. Its run of record and release run are
in ``runs.rst``.

Weaknesses found on the way, listed:

* The clock skew ECO's cost moves with the routing: 22 buffers ahead of clock cells on route-77,
  363 to 771 on these runs, where a few late registers that it cannot speed up raise the window
  and it brings hundreds of early leaves up to them.
* Setup at sign-off is +1.038 ns against route-77's +1.118 ns, above the +0.80 ns floor.
