Integration notes
=================

The engine is delivered to the chip top as a hardened partition named ``mte``, a block of
1406.40 x 1965.60 um with eight SRAM macros inside. This page gives what the top needs to place,
connect, time and test it. The behaviour at the ports is in :doc:`interface`, and the scan test
in :doc:`test`. The views in ``views/`` are those of the base layout, route-138, and every figure
below is from run release-10, the release run of release 1.8 (``runs/release-10.rst``), or from
the project's own checks and closure reports in the same run, unless the text names another run.
The wide derivative is a second partition with the same ports and function in a wide outline,
laid out as route-142 from the same RTL and synthesis. Its views are in ``views/wide`` and its chip-top view is in the section
`The wide derivative`_ below. Both partitions pass sign-off. Release 1.3's figures, with the
search count added on metal, are in ``runs/signoff-11.rst``, release 1.4's in
``runs/signoff-12.rst``, release 1.5's in ``runs/signoff-14.rst``, release 1.6's in
``runs/signoff-15.rst`` and release 1.7's in ``runs/release-8.rst`` and ``runs/release-9.rst``.

What changes for the chip top
-----------------------------

Release 1.8 changes the estimator of RSRP (FR-2) and lays out both partitions again. The ports,
the outline, the pin places, the port budgets and the constraints are those of the earlier
releases.

* RSRP in word 1 of a measurement report now comes from the magnitudes of the three Doppler lag
  sums over the report interval, so a carrier offset between a neighbour and the serving cell no
  longer lowers it (release 1.7 read a neighbour 200 Hz away as about 0). The scale is that of
  release 1.7: a lone cell adds ``4 |h|^2 / 256`` a complete subframe (:doc:`interface`). A cell
  that sends nothing now reads a floor of about 10 dB below the power on its elements over one
  frame (`Listed misses`_).
* The subframe end of 16 cells takes 861 cycles in the measurement unit test (1,437 in release
  1.7), and a report of 16 cells 258 (178), so the boundary's reports can start up to 576 cycles
  earlier and each cell's take about five cycles longer. The loops' updates take effect at the
  same sample.
* The base layers are new for both partitions, so every mask of the block changes. The pins keep
  their sides and layers, and their places are in the tables below.
* The views, the scan chains and ``views/mte.scandef`` are new. The chain lengths and the spare
  flops on each chain are in the chain table of :doc:`test`.
* The clock insertion delays moved (below), so the top must be balanced again.
* Power on the workload is 18.175 mW at typical. The base's sign-off passes, with setup at
  +0.901 ns and hold at +0.169 ns.
* The base holds 2,817 spare cells in 144 clusters, and every cell of the routed layout lies
  within 98.49 um of one (the spares' reach is 100 um).
* The register skew inside the block is 0.132 ns at slow on the base and 0.162 ns on the
  derivative, which is over the 0.15 ns target (below, and `Listed misses`_).

The wide derivative
-------------------

The derivative suits a chip top that gives the block a wide, shorter slot. It is a separate
partition, ``mte`` like the base, built by ``make ... VARIANT=wide`` from the same RTL and
synthesis, so its function at the ports is the base's. Its layout is route-142
(``runs/closure-12.rst``), and every figure in this section is from run release-10 or from the
project's own checks on the same layout. Its sign-off passes, with setup at +0.878 ns and hold
at +0.168 ns.

* Outline: 1729.44 x 1383.48 um, 2,392,645 um2, east-west 1.2501 times north-south, against the
  base's 1406.40 x 1965.60 um. The eight SRAMs stand inside; the abstract obstructs every layer up
  to TopMetal2 over the whole block, as in the base.
* Views: ``views/wide`` holds the abstract, the five timing models, both modes' constraints and
  the scan definition, written and checked as the base's (below). ``make views VARIANT=wide``
  writes them with the GDS, netlist and parasitics into ``build/wide/views``. The worst model is
  0.2 ps optimistic and 12.0 ps pessimistic (late clock to output of ``scan_out``).
* Ports and port budgets are the base's; the pins keep their sides by interface, in the places
  below.
* Power on the workload at typical: 17.964 mW with the spares in (the base: 18.175 mW).
* Static IR drop fed at the TopMetal2 pins: 0.102% on VDD and 0.087% on VSS at functional
  activity (sign-off), and 0.63% on VDD and 0.66% on VSS at scan-shift activity (own check),
  against the block's 3% per rail. Each net has 18 TopMetal2 straps from the west to the east
  die edge, both ends pins, where the base has 26, so the chip top should feed them from both
  edges. The worst grid current density is 42.8% of half the technology LEF's DC limits, on
  the Metal1 rails of VDD at functional activity.
* Scan: four chains with the derivative's spare flops among them and one clk_ring stretch between
  two lockup latches on chain 3, ``views/wide/mte.scandef``. Their lengths are in the chain table
  of :doc:`test`.
* The density rules of the kit need the filled chip and stay with the chip top, for the base
  and the derivative alike. The kit's extra rules were not run on either layout of release 1.8
  (``runs/drc-extra-1.rst`` has them for release 1.3).

=================================  ======  =========  =================================================
pins of the wide derivative        side    layer      place along the edge, um from the south-west
                                                      corner
=================================  ======  =========  =================================================
clk_core                           west    Metal5     y 691.7, a 0.4 um shape at the trunk width
rst_core_n                         west    Metal3     y 672.5
rf_freq_word, rf_iq, rf_iq_valid,  west    Metal3     y 960.5 to 1096.8
rf_timing_adjust, _valid
dsp_report_*, dsp_sleep_count,     east    Metal3     y 14.9 to 312.5
dsp_wake
ring_*, clk_ring                   east    Metal3     y 91.7 to 181.0
rst_ring_n                         east    Metal3     y 17.8, among the dsp_report pins
shm_in_addr, _strb, _valid,        north   Metal2     x 485.9 to 566.6, over the bus corridor
_wdata
shm_out_addr, _strb, _valid,       south   Metal2     x 507.8 to 588.4
_wdata
test_mode, scan_en, scan_in,       south   Metal2     x 647.2 to 746.3, east of the bus
scan_out
VDD, VSS                           both    TopMetal2  east-west straps from the west to the east edge,
                                   ends               both ends pins
=================================  ======  =========  =================================================

The clocks' insertion delays, sign-off's mean arrival at the block's registers, at the three
corners:

==========  ============  ============  ============
clock       slow, ns      typical, ns   fast, ns
==========  ============  ============  ============
clk_core    1.549         0.982         0.660
clk_ring    1.459         0.929         0.645
==========  ============  ============  ============

At slow clk_core arrives 0.003 ns later than on the base and clk_ring 0.023 ns earlier, so a top
balanced for one partition must be balanced again for the other. The register skew inside the
block is 0.162 ns at slow and 0.103 ns at fast (``make clock-report VARIANT=wide``), 0.012 ns over
the 0.15 ns target at slow.

What differs from the base for the chip top:

* the outline, the pin places and the supply straps (18 a net from edge to edge);
* the insertion delays and the timing models, which are the derivative's own;
* the scan chains, with the derivative's own lengths and order (:doc:`test`);
* the spares: 2,924 cells in 148 clusters, with the spare flops on the chains as the chain table
  of :doc:`test` counts them, and every logic cell of the routed layout within 97.0 um of a
  cluster, inside the 100 um reach.

Views
-----

The text views that the top reads are committed in ``views/``, and sign-off holds them equal to
the ones that it has just built. ``make views`` writes them, with the GDS, the netlist and the
parasitics, into ``build/views``, from the final layout in ``build/final``, and ``make views
VARIANT=wide`` does the same for the derivative from ``build/wide/final``.
``build/views/manifest.txt`` lists every view with its size and SHA-256, and the release record
quotes it.

==========================  =====================================================================
view                        file
==========================  =====================================================================
abstract                    ``views/mte.lef``: signal pins on their sides, VDD and VSS on
                            TopMetal2, obstructions over Metal1 to TopMetal2
Liberty, functional mode    ``views/mte_slow.lib``, ``mte_typ.lib``, ``mte_fast.lib``
Liberty, scan shift         ``views/mte_shift_slow.lib``, ``mte_shift_fast.lib``
constraints                 ``views/mte_func.sdc``, ``views/mte_shift.sdc``, each mode written
                            out whole on the final layout
scan definition             ``views/mte.scandef`` (DEF ``SCANCHAINS``)
GDS                         ``build/views/mte.gds``, merged with the kit's cells and SRAMs
netlist                     ``build/views/mte.v``
parasitics                  ``build/views/mte_slow.spef``, ``mte_typ.spef``, ``mte_fast.spef``
==========================  =====================================================================

Each timing model is written in a session of its own, with only its corner's libraries read, so
the fast model carries the fast corner's delays. The models are written from the mode's
constraints without ``set_driving_cell``, so that the top's own drivers are not counted twice.
The SPEF files come from the extraction that sign-off uses (the kit's OpenRCX rules and the via
resistances of the technology LEF), and apart from an empty ``*DATE`` line they are the files
that sign-off writes for the same layout. The kit's rules hold one nominal model, so
``mte_typ.spef`` is that extraction, and the slow and fast files scale its capacitance by 1.12
and 0.88, as sign-off does for maximum and minimum RC.

``make views`` times every port of the block flat on those parasitics and compares it with each
model in a wrapper, in both modes at slow and fast: input setup and hold, clock to output, the
ready path and the ring ports. A model may be at most 0.5 ps optimistic, and at most 1% or 0.5 ps
pessimistic, whichever is larger. On the base the worst model is 0.1 ps optimistic and 13.8 ps
pessimistic (late clock to output of ``scan_out``, where the model's delay arcs carry no derate
and the top's 1.09 also falls on the block's wire).

Using the models:

* Apply the grade's cell derates to the model instance as to any cell (late 1.09 at the slow
  corner, early 0.95). The setup and hold arcs already hold the block's derates, the delay and
  clock-tree arcs do not.
* Use the functional models for functional timing and the shift models for scan shift. In shift
  mode ``test_mode`` sends the reset pins to every flop's reset, so their timing differs from
  functional mode, and ``scan_en`` has arcs of its own.
* The reset pins' ``set_max_delay -ignore_clock_latency`` of the block's constraints is not in the
  models. In shift mode at slow the resets need about 4.3 ns (clk_core) and 1.7 ns (clk_ring) of
  setup.

Pins
----

Pin positions are in the abstract. Buses on the north and south edges are in index order from
west to east. Those on the west and east edges are grouped by bus, but the pin placer did not keep
index order within a bus.

=================================  ======  =========  =================================================
pins                               side    layer      place along the edge, um from the south-west
                                                      corner
=================================  ======  =========  =================================================
clk_core                           west    Metal5     y 1070.4, a 0.4 um shape at the trunk width
rst_core_n                         west    Metal3     y 1050.7
rf_freq_word, rf_iq, rf_iq_valid,  west    Metal3     y 1514.4 to 1584.5, beside the sample ring
rf_timing_adjust, _valid
dsp_report_*, dsp_sleep_count,     east    Metal3     y 396.0 to 625.4, in the south band
dsp_wake
ring_*, clk_ring, rst_ring_n       east    Metal3     y 583.2 to 601.4
shm_in_addr, _strb, _valid,        north   Metal2     x 458.2 to 538.9, over the bus corridor
_wdata
shm_out_addr, _strb, _valid,       south   Metal2     x 484.3 to 564.9
_wdata
test_mode, scan_en, scan_in,       south   Metal2     x 647.2 to 746.3, east of the bus
scan_out
VDD, VSS                           all     TopMetal2  east-west stripes across the block
=================================  ======  =========  =================================================

The top's clock wire should meet ``clk_core`` on Metal5 at 0.4 um, because on a narrower pin the
router narrowed the first 10 um of the block's trunk.

Power and routing
-----------------

VDD and VSS are TopMetal2 stripes 2.2 um wide, running east-west across the whole block every
75.6 um. The top connects to them from its own grid where its stripes cross them, or by
abutment on TopMetal2. The block uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for
its grid, and the abstract obstructs every layer up to TopMetal2 over the whole block, so the top
routes nothing over it.

On the sustained workload the block takes 18.175 mW at the typical corner (sign-off's power
check), because 674 clock gates stop the clocks of the registers that do not load. Release 1.0,
without them, took 38.24 mW. The 45 spare gates stay closed and each draws about 1.7 uW. In scan
shift every gate is open, so the shift activity clocks every register, the spares included. The
static IR drop, fed at the TopMetal2 pins, is 0.100% on VDD and 0.085% on VSS at functional
activity (sign-off) and 0.63% on VDD and 0.60% on VSS at scan-shift activity (the project's own
check on the same layout), against the block's limit of 3% per rail. That limit is the block's
own share. The chip top's drop above the pins adds to it and must be budgeted at the top. The
worst grid current density is 37.5% of half the technology LEF's DC limits, on the Metal1 rails of
VDD at functional activity.

Clocks and resets
-----------------

``clk_core`` (115.2 MHz) enters on the west edge and ``clk_ring`` (38.4 MHz) on the east edge.
The two are asynchronous in functional mode, and the block synchronizes every crossing itself.
The top's clock tree must allow for the block's insertion delays, the mean arrival at the block's
registers, as sign-off gives them for the base:

==========  ============  ============  ============
clock       slow, ns      typical, ns   fast, ns
==========  ============  ============  ============
clk_core    1.546         0.987         0.664
clk_ring    1.482         0.947         0.649
==========  ============  ============  ============

At slow they are 0.068 ns (clk_core) and 0.084 ns (clk_ring) longer than on route-133, the base
layout of release 1.7, so a top balanced to an earlier layout must be balanced again. The
register skew inside the block, the spread of its clk_core register latencies (``make
clock-report``), is 0.132 ns at slow and 0.082 ns at fast, within the 0.15 ns target at slow.
The spare registers hang on the tree without balance and are not counted there.

The SRAMs' clock pins are clocked at 1.09 to 1.47 ns at slow, and their read flops at 1.50 to
1.61 ns (``make clock-report``, DR-13, DR-21). clk_ring is padded to about the arrival of clk_core, because
shift mode times both clocks from one tester edge (DR-6).

Both resets assert asynchronously at the pins and are released through two-stage synchronizers
inside the block, so the top needs no reset synchronizer of its own, and either reset may come
alone and in any order. A port accepts its first transfer at the third rising edge of its clock
after the pin rises (the interface document, section Resets). After a core reset the core asks
the register ring for the whole register file, and after a ring reset the ring sends its reset
values in the same way, with any write made meanwhile behind them. The DSP sees the reload finish in the status register's reload-done bit.
A wake strobe right after a core reset is acted on at once, but no search starts until
``TRACK_EN`` arrives in the reload and the serving cell is filled (R-1, R-4).

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, and every minimum delay
is 0 ns. Sign-off holds every port to its budget in both modes and at every corner.

=========================  ==========  ===========  ===========
ports                      clock       input, ns    output, ns
=========================  ==========  ===========  ===========
rf_*                       clk_core    3.5          3.5
dsp_*                      clk_core    4.5          4.5
ring_*                     clk_ring    12.0         12.0
shm_in_*, shm_out_*        clk_core    4.3          4.3
scan_* in shift mode       tester      16.0         16.0
=========================  ==========  ===========  ===========

Every functional port is registered at the pin except ``dsp_report_ready``. That input drives
the load enable of the report output register through its handshake logic, inside its 4.5 ns
budget, which leaves the block 8.68 - 4.5 - 0.25 = 3.93 ns for it (DR-1). The top must deliver
it within the budget like any other input.

The through bus takes exactly two clk_core cycles from ``shm_in`` to ``shm_out``, in every cycle
and whatever either reset does (the interface document, section Through bus). Its first stage
stands within 150 um of the north pins and its second within 150 um of the south pins, so the
top sees a short path at each end (DR-2, DR-14). The bus's own stages have no reset, so its
outputs are unknown until two cycles of defined input have passed.

Test
----

The block has four scan chains from ``scan_in[3:0]`` to ``scan_out[3:0]`` on the south edge,
the spare flops among them, with one stretch of clk_ring flops between two lockup latches on
chain 3. Their lengths and the spare flops on each are in the chain table of :doc:`test`, and
``views/mte.scandef`` gives their order. During shift ``test_mode`` and ``scan_en`` are high,
``scan_en`` holds every clock gate open and keeps the SRAMs disabled, and both reset pins stay
high. Shift runs at 25 MHz on both clocks from the same tester edge. In a capture cycle only one
of ``clk_core`` and ``clk_ring`` may pulse, because the chip's clock paths to the two pins differ
and their skew is not in the block's timing model (R-5). :doc:`test` gives the full protocol and
what the project's scan test shows. No stuck-at fault coverage figure is given. The SRAMs' BIST
inputs are tied off inside the wrappers, so memory test is not available through this block.

Listed misses
-------------

None of these fails a target of the specification. They are kept in the README and in
``runs/``.

* The spare registers are not balanced on the clock tree; a later change that uses them times its
  own paths.
* One mutant of the control logic survives the bench in run release-10 (the reset of the
  measurement unit's ``e_last`` register removed), within the mutants check's allowance, and a
  mutant that clears the search count one cycle late cannot be seen at the ports.
* Equivalence in CI proves the placed netlist with registers free, not paired one to one.
* The base's placed cell count, 53,645 without taps, fill, macros and spares, is above release
  1.2's limit of 47,000 and the requirements' estimate of 33,000. The repairs added 1,848
  synthesized cells (``runs/closure-8.rst``), and the RTL has 42,910 synthesized cells, 1,338
  more than release 1.7's.
* The derivative's register skew is 0.162 ns at slow, over release 1.2's target of 0.15 ns. The
  clock skew ECO's last reading on its routed wires was 0.138 ns (``runs/closure-12.rst``,
  DR-54).
* The placer does not follow the logic column of the floorplan's band table (DR-17).
* No stuck-at fault coverage is measured.
* A cell that sends nothing reads a floor of about 10 dB below the power on its elements over
  one frame, so an idle neighbour beside a loaded serving cell reads about 10 dB below it.
* RSRP of a neighbour on the serving cell's subcarriers far below it reads high: at 9 dB below,
  708 to 810 of the 41,832 ordered pairs of PCIs of one vshift read more than 3 dB off, and at
  12 dB about 16,000, at every offset up to 200 Hz. At 6 dB below, 2 to 8 pairs do, and none
  reads 0. The figures are from ``tests/model/test_rsrp.py`` (the specification, section
  Measurement).
