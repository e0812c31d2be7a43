ECO 1: searches since the last wake, on metal alone
===================================================

ECO 1 puts into bits 27:24 of search report word 0 the number of searches completed since the
last accepted wake, this search included, saturating at 15 (``doc/interface.rst``). The change is
``eco/eco1-rtl.patch``: a 4-bit counter in ``loop_search``, cleared by the registered wake strobe
of ``loop_wake``, and the count including the current search in the word. ``make eco`` makes it
on the routed database of the base, route-96 (``runs/closure-6.rst``), with the scripts that the
specification's section on metal-only changes lists. The figures below are from ``make eco`` on
a clean build of commit abddb38 at four threads (about 2 minutes), which the run of record
signoff-10 repeated.

Release 1.3's base is now route-97: route-96 with one tapered clock trunk net routed again
(``runs/closure-6.rst``, DR-38). On it, the same scripts (commit 05f7ffc, whose ECO routing ends
with the step that routes tapered trunk nets again) made the same edits with the same 49 spares
and 44 new nets, and routed the same 40 nets again; 91 nets of the base moved against its DEF, 51
of them beside the ECO's nets, and no clock net. The trunk step found no tapered trunk net. The
run of record signoff-11 repeated it and signed it off, with 135 nets rerouted at sign-off.

The change, found by function
-----------------------------

Synthesis of the patched RTL gives 38,890 cells against the base's 38,998: the logic optimizer
restructured freely, so the change is found by simulation of both netlists on 8,192 random words
and not by structure. 6,345 registers, 184 output ports and 1,952 SRAM input pins were compared.

* New registers: ``u_sched.u_search.searches_since_wake[3:0]``, behind one clock gate in the
  patched synthesis.
* Changed endpoints: 64, bits 27:24 of the 16 words of the report queue. No port, SRAM pin or
  other register changed.
* Patch: 20 cells of the patched netlist, reusing 8 nets of the base (2 of them inverted, among
  them ``u_sched.u_wake.wake_port``). The queue's push-word bits 27:24 each feed 16 queue
  registers through their buffers. Three of them are driven by an inverter of the base, whose
  input the patch now drives, so the base's sized driver keeps its wire; the fourth, driven by an
  OR-AND-invert, is driven by a spare that stands where that cell stood.
* Mapped onto the spare types: 27 cells (inverters, NAND2, NOR2, AND-OR-invert, OR-AND-invert).
  The counter's load enable drives the gate of a spare register group, so no multiplexer holds
  the count. 17 nets whose farthest load lies over 150 um from their driver, or whose star wire
  exceeds 300 um, take a spare buffer beside the driver.

Spares and wires
----------------

======================  ====  ====  =====
master                  used  free  spares
======================  ====  ====  =====
sg13g2_buf_2            17    132   132
sg13g2_inv_1            9     264   264
sg13g2_o21ai_1          6     132   132
sg13g2_a21oi_1          4     132   132
sg13g2_nand2_1          4     264   264
sg13g2_nor2_1           4     264   264
sg13g2_sdfrbpq_1        4     156   156
sg13g2_slgcp_1          1     39    39
======================  ====  ====  =====

The four registers are the flops of cluster x01y06, behind its spare gate. The 44 new nets are
3.9 to 715.4 um long, 9,531 um in all. The estimate of hold before routing left every new path
with margin, so no spare delay cell was needed. 254 edits touched 84 nets, and the wires of 40
were destroyed and routed again in 2 s of detailed routing. Against the base's DEF, 87 nets of
the base were routed again, 47 of them beside the ECO's nets and not touched by it, and no clock
net. The router left no violation and no antenna fault.

Checks of ``make eco``
----------------------

.. code-block:: text

   PASS  every register and output port agrees on 8192 random vectors
   PASS  no cell added, removed, moved, resized or turned, and every net routed
   PASS  every path through the ECO meets setup 0.80 ns and hold 0.15 ns

   mode   corner check   worst ns    target  path
   func   fast   hold      0.2195      0.15  spare_x01y06_sdfrbpq_1/Q to spare_x01y06_sdfrbpq_2/SCD
   func   slow   setup     2.0502      0.80  u_rpt.write_ptr[0]$_DFFE_PP0P_/Q to u_rpt.queue[1][26]$_DFFE_PP_/D

Each check was seen to fail on a bad input made from the ECO's own files (``make eco-cases``): a
spare moved by 0.48 um, the base's netlist in place of the ECO's, a path 1 ps short of the setup
target, spares taken from one cluster only, and a gated register of the report queue offered as a
spare flop. ``make eco`` checks no slew, capacitance or fanout limit itself: sign-off's
electrical check judges them on the ECO layout.

The slew limit, found at the first run of record
------------------------------------------------

The first run of record, signoff-9 on commit 39d346c, failed sign-off's
electrical check on the ECO layout alone (the base passed):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 34 pins over; worst u_rpt.queue[11][24]$_DFFE_PP_/D 2.068 ns (at most 0.8)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst _53871_/X 9 (at most 8)

The patch then re-drove the four push-word nets from spares of drive 1 placed by their loads, up
to 969 um of wire where the base had an inverter of drive 2 or 4, and it reused a net that
already had eight loads (SR-2). Commit abddb38 keeps the base's inverters as the nets' drivers,
places a re-driving spare where the old driver stood, reuses only nets with room for a load, and
buffers long nets from the spare buffers. Three intermediate versions were tried on route-96
with ``signoff run --only electrical,slack``: 20 pins over (1.19 ns, nets between clusters),
5 pins (0.89 ns, a NAND2 with four loads 140 um away, now caught by the star wire), 2 pins (0.98
ns, an old driver kept for the patch whose nearest free buffer was 238 um away, now served
first), and then none.

Sign-off's logic checks on the ECO layout, before the runs of record (``signoff run
signoff/mte_eco1.toml --only frozen,equiv,structure,crossings,size`` on route-95's ECO): frozen
4 of 4 with no cell added, removed, resized or moved and 104 nets rerouted; equivalence with the
patched synthesis, structure and crossings passed with no entry for the spares.

Earlier runs
------------

The first runs of the flow (on route-87, whose spare flops ran free) mapped the counter with a
multiplexer feedback onto free-running flops: 36 spares, setup +1.628 ns, hold +0.235 ns. With
the spare registers behind closed gates from route-90 on, the counter's enable drives the gate
instead, and the patch took 27 spares before it kept the slew and fanout limits. That flow ran
unchanged on route-90, route-91, route-95 and route-96.

Not checked here: the full sign-off of the ECO layout and its own checks, which the runs of
record give (README).
