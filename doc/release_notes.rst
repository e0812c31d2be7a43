Release notes
=============

Release 1.8
-----------

Release 1.8 mends RSRP of a neighbour whose carrier lies away from the serving cell's. Release
1.7 took RSRP from the real parts of products of each element with itself in slots 0.5 to 2 ms
apart, and a carrier offset f turned these products, so a cell's own power was scaled by the mean
of cos(2 pi f d) over the four distances. A neighbour 150 Hz from the serving cell read 4.5 dB
low, and one 200 Hz away read about 0 (FR-2 in ``doc/design_review.rst``). Offsets of up to about
200 Hz between cells are normal, since each base station may be 0.05 ppm off. The estimator is
part of the specified algorithm, so both partitions are laid out again from the new RTL.

What changed
~~~~~~~~~~~~

* RSRP: report word 1 is ``R + ((2 |lag 1| + |lag 2| + |lag 3|) >> 3)``, 0 when below 0, from
  the magnitudes of the three Doppler lag sums over the report interval, each taken as
  ``max(M, M - (M >> 3) + (m >> 1))`` of its larger and smaller part. An offset turns a lag sum
  by one angle and leaves its magnitude, so no offset lowers RSRP.
* The RSRP accumulator R now stands in only for the lags that a cell's history leaves out, after
  it joins or after an incomplete subframe. At such a complete subframe's end a lag-0 pass adds
  the real sum of the subframe's own two slots, weighted by the quarters of the subframe that the
  lags leave out (``(w * S0) >>> 2``, w = 4 - 2 h0 - h1 - h2). With full history R does not
  change. A lone cell still adds ``4 |h|^2 / 256`` a complete subframe.
* The three passes of slot pairs across subframes are gone, and lag 0 runs only when the history
  lacks a bit. The subframe end of 16 cells with full history takes 861 cycles in the measurement
  unit test, 1,437 in release 1.7. A report reads a cell's four words and forms word 1 from them
  before it pushes the word, about five cycles more a cell (258 cycles for 16 cells, 178 before).
  The subframe end now finishes at most 1,468 cycles after the odd slot's spos-959 sample, and
  the report boundary at most 1,727.
* The model test ``tests/model/test_rsrp.py`` now sweeps the 41,832 ordered pairs of PCIs of one
  vshift up to 200 Hz, and runs a neighbour on other subcarriers 150 Hz below the serving cell
  (PCIs 401 and 397) and one 0 to 9 samples late at 200 Hz either way through the model. At 6 dB
  below, 2 to 8 pairs read more than 3 dB off at any offset up to 200 Hz, and none reads 0. On
  release 1.7's rule the PCI 401 and 397 case reads 11.8 where 4 is due, and the test fails.
* A new generated case, ``rsrp_offset``, runs on the top testbench: PCI 137 on other subcarriers
  6 dB below PCI 134 and 200 Hz above it. Its five reports of one frame read 4.01 to 4.16 where 4
  is due. On release 1.7's rule the generator fails it (ratio 148). The expected reports of the
  five locked cases and of the other generated cases come from the new model.
* A cell near the noise reads a little high over a short interval, since a magnitude takes some
  of the noise's power in with the cell's (+0.19 dB at -6 dB SNR per element over one frame). A
  cell that sends nothing reads a floor about 10 dB below the power on its elements over one
  frame, so the model test of an idle neighbour beside a loaded serving cell now fails (1/15.5
  against its bound of 1/30) and stays in as an expected failure.

Status
~~~~~~

Both partitions are laid out again from the new RTL (``runs/closure-12.rst``): the base as
route-138 and the wide derivative as route-142. Run release-10, ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of e59683a, signed both off with the release bars
(``runs/release-10.rst``). Setup +0.901 ns and +0.878 ns, hold +0.169 ns and +0.168 ns,
18.175 mW and 17.964 mW. The flow changes that the layouts needed are DR-55 to DR-61: a spare
margin for the base, spare flops kept off a port's own net, a hold ECO for up to 40 endpoints
whose cells keep a site free each side, trunk pieces within the allowance only routed again
plainly, the base's layout check ceiling at 54%, and clk_ring's padding when the tree branches
at the pin. The derivative's register skew of 0.162 ns misses release 1.2's target of 0.15 ns
at slow, and release 1.2's cell, area and hold cell targets stay missed on both (README).

Compatibility
~~~~~~~~~~~~~

Ports, pins, outlines, constraints and port budgets are unchanged. The report stream's content
changes in RSRP's estimator, but not in its scale (``doc/interface.rst``). A boundary's reports
can start up to 576 cycles earlier than in release 1.7 and each cell's takes about five cycles
longer. The loops' updates take effect at the same sample as before, and nothing else at the
ports changes. Both partitions have new base layers, timing models, insertion delays and scan
chains (``doc/integration.rst``).

Release 1.7
-----------

Release 1.7 mends RSRP of a neighbour on the serving cell's subcarriers. In release 1.6 it
carried a term fixed for each pair of PCIs, and for some pairs a neighbour 6 dB below the serving
cell read 0 (FR-2 in ``doc/design_review.rst``). The estimator is part of the specified
algorithm, so both partitions are laid out again from the new RTL.

What changed
~~~~~~~~~~~~

* RSRP: at the end of each complete subframe, each cell adds the average of the real products of
  each NRS element's estimate with itself in every pair of its slots up to 2 ms apart that ends in
  the subframe. That is 32 products, shifted right by 3, when the two subframes before were
  complete, 16 shifted by 2 with one of them, and the subframe's own two slots (4 products) with
  neither. The pairs 1 and 2 ms apart are the real parts of the lag-1 and lag-2 Doppler sums, and
  lag 3 is not used. A lone cell still adds ``4 |h|^2 / 256`` a complete subframe.
* The subframe end of the measurement unit runs the Doppler lags 1, 2 and 3, then three passes of
  four slot pairs across subframes, and lag 0 last. With full history a cell takes 27 cycles more,
  so 16 cells take 432 cycles more, 1,437 cycles in all in the measurement unit test. The
  subframe end now finishes at most 2,044 cycles after the odd slot's spos-959 sample, and the
  report boundary at most 2,223.
* A new model test, ``tests/model/test_rsrp.py``, sweeps all 41,832 ordered pairs of PCIs of one
  vshift at 3 to 12 dB below the serving cell and 0 to 100 Hz between the cells. At 6 dB below, 2
  pairs read more than 3 dB off up to 20 Hz and 64 at 50 Hz, and none reads 0 up to 100 Hz. PCIs
  413 and 197 read 1.01 dB low at 0 Hz.
* A new generated case, ``rsrp_shared``, runs on the top testbench: PCI 413 with 197 6 dB below
  and 20 Hz apart. Its five reports of one frame read 0.94 to 1.78 dB low. The expected reports of
  the five locked cases and of ``rsrp_neighbour`` and ``rsrp_delay`` come from the new model.

Status
~~~~~~

Both partitions are laid out again from the new RTL (``runs/closure-11.rst``): the base as
route-133 and the wide derivative as route-132. Release runs with the release bars signed both
off: the base in release-9 on a clean checkout of c404af3 (``runs/release-9.rst``), the
derivative in release-8 on 3924af5 (``runs/release-8.rst``). Setup +1.026 ns and +0.831 ns, hold
+0.169 ns and +0.166 ns, 17.443 mW and 18.011 mW. The base runs a third round of the clock skew
ECO, as the derivative does, which takes its register skew from 0.157 ns (route-128) to 0.136 ns.
The derivative's 0.151 ns misses release 1.2's register skew target of 0.15 ns at slow, and
release 1.2's cell, area and hold cell targets stay missed on both (README).

Compatibility
~~~~~~~~~~~~~

Ports, pins, outlines, constraints and port budgets are unchanged. The report stream's content
changes in RSRP's estimator, but not in its scale (``doc/interface.rst``). With 16 active cells
the subframe end takes 432 cycles more, so the measurement reports of a boundary can leave up to
432 cycles later. The loops' updates take effect at the same sample as before, and nothing else
at the ports changes. Both partitions have new base layers, timing models, insertion delays and
scan chains (``doc/integration.rst``).

Release 1.6
-----------

Release 1.6 mends two of release 1.5's repairs, each of which mended the case that was found and
broke another (FR-1 and FR-2 in ``doc/design_review.rst``). Both change the specified algorithm,
so both partitions are laid out again from the new RTL.

What changed
~~~~~~~~~~~~

* Window search: the search keeps the largest ``A = |S|^2`` and the largest ``B = |S|^2 - 16 L``
  over its 64 offsets, and takes B's offset only when the window of the largest A holds data in
  the 20 elements that the NRS leaves free (``F > 4 L``), else A's. On a carrier without data in
  noise it finds the cell as often as ``|S|^2`` alone, and on a loaded carrier as
  ``|S|^2 - 16 L`` did. Search report word 1 carries bits 35:4 of the metric of the offset taken.
* RSRP: at the end of each complete subframe, each cell adds the products of each NRS element's
  estimates in the subframe's two slots, ``Re(H_r(2m + 1) * conj(H_r(2m))) >>> 8``, which a
  neighbour's delay within the cyclic prefix does not turn. A lone cell adds ``4 |h|^2 / 256``
  a complete subframe; a tracked slot adds RSSI alone.
* Two new generated cases run on the top testbench: ``search_noise`` and ``rsrp_delay``. The
  expected reports of the five locked cases and of the other generated cases come from the
  new model.
* The core-side copy of the register file in rring_core sits behind a clock gate of its own, and
  the transform banks load their write data and addresses only with a request, which takes
  about 1.7 mW off the workload (DR-49).
* The repairs after the tree and on the global routes reach their setup aim in steps of at most
  0.3 ns, and the derivative's repair on the global routes aims at 1.0 ns (DR-50, DR-51).

Status
~~~~~~

Run signoff-15, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 1a5c019: both
configurations SIGNOFF PASS, the base (route-124) with goals 7 of 7 (setup +1.214 ns, hold +0.171
ns, 18.126 mW) and the derivative (route-125) with goals 10 of 10 (setup +1.099 ns, hold +0.156 ns,
18.849 mW), and every own check passes on both. No release run has been made yet.

Compatibility
~~~~~~~~~~~~~

Ports, pins, outlines, constraints and port budgets are unchanged. The report stream's content
changes: RSRP's estimator and scale, and search report word 1 (``doc/interface.rst``). Both
partitions have new base layers, timing models, insertion delays and scan chains
(``doc/integration.rst``).

Release 1.5
-----------

Release 1.5 repairs eight faults of the engine's function that verification at the ports found in
the search count revision (FR-1 to FR-8 in ``doc/design_review.rst``). Two of them change the
specified algorithm, the search metric and RSRP, so no layout could take them on metal. The RTL
now carries ECO 1's search count and the repairs, and both partitions are laid out fresh from it:
the base outline (route-116) and the wide derivative (route-118), ``runs/closure-8.rst`` and
``runs/closure-9.rst``. Both are signed off in run signoff-14 (below).

What changed
~~~~~~~~~~~~

* Search metric: ``M = SI^2 + SQ^2 - 16 L``, with L the energy of the four bins on each side of
  the carrier in both windows, a signed compare, and search report word 1 from M when M > 0.
* RSRP: the increment is ``(|S|^2 - sum |H|^2) >>> 8``, three quarters of the former scale for a
  lone cell, in a signed accumulator; report word 1 reads 0 for a negative sum.
* Measurement report word 0 carries the PCI with which the cell was filled.
* Held wakes move the frame position by the whole sum of their counts modulo 19200.
* A window is valid once 512 samples have come since valid_from moved, however long tracking runs.
* Search report word 2 counts in 32 bits.
* A lowered ``REPORT_INTERVAL`` takes effect at the next complete subframe.
* After a ring reset the core takes the reset values before any later write, and STATE's
  reload-done bit stays clear until the reload's ``CTRL`` has arrived.
* Bits 27:24 of search report word 0 (the search count of ECO 1) are part of the RTL; the
  metal-only ECO and its configuration leave the build and run at commit 6766e86.
* The base's routed hold repair aims at 0.19 ns, and the derivative's repairs after the tree at
  0.5 ns of setup; the derivative's layout check allows 61% on its count.
* Spare clock gates stay off nets that clock an SRAM and are joined by the distance between pins
  (DR-45); pins of one shared tie stand at least 0.75 um apart, so that neighbouring SRAM pins
  never share a tie net (DR-46); the base's spare clusters also cover the free rows, for cells
  that come after placement (DR-47); and a hold ECO after the routed repair gives each endpoint
  that the repair leaves under 0.16 ns one delay cell (DR-48).
* The expected reports of the five locked cases, and two new cases (``search_loaded``,
  ``rsrp_neighbour``), come from the repaired model; ``make model-test`` and ``make bench-cases``
  join CI.
* The interface and the specification give the figures that were "about" or "a few": transfers
  to the core start 7 to 9 clk_ring cycles apart, the status registers lag by at most 64 clk_ring
  cycles (71 with a transfer under way) and are back at most 74 cycles after a ring reset, and a
  slot's measurement, subframe end and boundary end at most 606, 1,468 and 1,647 cycles after its
  spos-959 sample; and they state the outcomes that readers had to guess.

Status
~~~~~~

Run signoff-14, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of bc8f5b7: both
configurations SIGNOFF PASS, the base (route-116) with goals 7 of 7 (setup +0.973 ns, hold +0.178
ns, 19.620 mW) and the derivative (route-118) with goals 10 of 10 (setup +0.901 ns, hold +0.154 ns,
19.562 mW), and every own check passes on both. Run signoff-13 (1ea754b) had failed the
derivative on clock slew at bank 3's clock pin and two M2.b markers, and the base's spare reach.
No release run has been made yet.

Compatibility
~~~~~~~~~~~~~

Ports, pins, outlines, constraints and port budgets are unchanged. The report stream's content
changes: RSRP's scale and estimator, search report words 1 and 2, and the PCI in measurement
report word 0 (``doc/interface.rst``). Both partitions have new base layers, timing models,
insertion delays and scan chains (``doc/integration.rst``).

Release 1.4
-----------

Release 1.4 adds the wide derivative, the engine laid out fresh for a second modem whose chip top
gives it a wide, shorter slot, and keeps release 1.3's base and its ECO 1 revision as they were
released. The derivative carries ECO 1's function in new base layers, from the patched RTL under
``eco/``, with its own spares, scan chains and clock gating. Its layout is route-109
(``runs/closure-7.rst``), and its configuration ``signoff/mte_wide.toml``.

What changed
~~~~~~~~~~~~

* Each layout reads its floorplan from a description of its own, ``flow/plans/base.plan`` and
  ``flow/plans/wide.plan``: outline, macro places, pin order, placement regions, grid straps,
  placement density and spare margin. No script holds a coordinate of either, and ``make ...
  VARIANT=wide`` builds the derivative under ``build/wide``. Release 1.3's base and ECO 1 rebuild
  byte for byte.
* The derivative's outline is 1729.44 x 1383.48 um, 2,392,645 um2 with east-west 1.2501 times
  north-south. The bank column and its channels stay as in the base, by the east edge, and the
  sample ring, NRS store and channel estimates stand in a column on the west edge.
* The scan stitch keeps a clk_core flop after the clk_ring stretch, and stops unless it made both
  lockup latches (DR-39).
* The derivative places at a density of 0.74, gives a spare cluster to every cell beyond 95 um,
  aims its repairs at 0.9 ns of setup, runs a third clock skew round that only resizes, and holds
  the ring's pass-through stages by the east pins (DR-40, DR-41, DR-43).
* A spare gate no longer joins a net that clocks a lockup latch, and the leaf net ahead of a buffer
  that the skew ECO puts before a clock gate takes the trunk rule (DR-42, DR-43).
* The step that routes tapered clock trunks again also routes a trunk net with a piece below
  Metal4 longer than 2 um, and routes a net that stays tapered with its tapered track blocked
  (DR-44). The base finds nothing more, and its layout is unchanged.
* ``make spare-reach`` checks the spare reach on the routed layout, an own check of the
  derivative.
* The derivative's hand-off views are committed in ``views/wide``.
* The kit's extra design rules ran once on the final GDS of the base and of the derivative with
  ``signoff/mte_extra_rules.toml`` (``runs/drc-extra-1.rst``), and broke none.

The seven items of release 1.4, by number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Plan and review: the specification's section on the wide derivative, reviewed before its first
   layout; WR-1 to WR-10, DR-39 to DR-44 and the five worked cases in ``doc/design_review.rst``.
2. One flow, two outlines: the plan files above; the release 1.3 base and ECO 1 rebuild byte for
   byte (final DEFs a28854b3 and c208e153 in signoff-12 and release-7).
3. Derivative targets: all met on route-109 (figures below); no target missed. Setup has 12 ps
   over its target, a listed weakness.
4. Sign-off: ``signoff/mte_wide.toml``, SIGNOFF PASS with goals 10 of 10 and rebuilt 9 of 9.
5. Extra design rules: drc-extra-1 (base, route-97), drc-extra-2 (route-104) and drc-extra-3
   (route-109), 862 rules each, none broken; density stays with the chip top.
6. Records: ``runs/closure-7.rst`` (route-98 to route-109), ``runs/signoff-12.rst``,
   ``runs/release-7.rst``, ``runs/drc-extra-1.rst`` and the derivative's pictures in ``doc/``;
   CI places the derivative and runs its layout check and early sign-off.
7. Release: record signoff-12, then release run release-7 (below).

Status
~~~~~~

Run release-7, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 45c511b with
``build/`` empty, gave SIGNOFF PASS with the release bars for the base, the ECO 1 revision and
the derivative, and every own check passed on the three layouts. Its run of record is signoff-12
(clean checkout of 105b9d2).

Figures (signoff-12, derivative): die 2,392,646 um2, aspect 1.2501; setup +0.812 ns at slow, hold
+0.153 ns at fast in both modes, register skew 0.138 ns at slow, 18.863 mW, 46,321 placed cells
and 792,695 um2 without the 2,927 spare cells, 1,614 hold cells, every logic cell within 95.94 um
of a spare cluster on the routed layout. The base's and ECO 1's figures are release 1.3's.

Compatibility
~~~~~~~~~~~~~

The derivative has the ECO 1 revision's ports, function, constraints and port budgets, in its own
outline with its own pin places, supply straps, insertion delays, timing models and scan chains
(``doc/integration.rst``, ``views/wide``). The release 1.3 base, its ECO 1 revision and their views
in ``views/`` are unchanged.

Release 1.3
-----------

Release 1.3 carries spare cells in its base layers and, on them, ECO 1, a functional change made
on metal alone. The base (route-97, ``runs/closure-6.rst``) is release 1.2's layout with the
spares, built by the same flow from the same RTL, synthesized netlist, clocks, outline and
targets. ECO 1 (``runs/eco-1.rst``) rewires spares of that base: no cell of the base is added,
removed, moved or resized. The hand-off views are those of the ECO 1 revision.

What changed
~~~~~~~~~~~~

* 132 spare clusters stand over the standard-cell area, every logic cell within 100 um of one,
  each with two NAND2, two NOR2, two inverters, a buffer, an AND-OR-invert, an OR-AND-invert, a
  multiplexer, an XOR, two delay cells and an antenna diode, their inputs on shared tie cells,
  their outputs open, ``dont_touch``.
* One cluster in each group of up to four holds four scan flops behind a spare clock gate, 156
  flops and 39 gates in all. The gates stay closed in functional mode, their enable taken from the
  first flop behind them, and open in shift, so the spare flops are on the scan chains. The gates
  join the clock tree after it is built.
* Spare registers are left out of the register skew and out of the clock skew ECO, whose span is
  now 0.11 ns.
* ECO 1: search report word 0, bits 27:24, carries the number of searches since the last
  accepted wake, this search included, saturating at 15 (``doc/interface.rst``). The RTL and
  testbench changes are patches under ``eco/``; ``make eco`` makes the change on the base's routed
  database with 49 spares and 44 new nets.
* ``signoff/mte_eco1.toml`` signs off the ECO revision against the base as its frozen start;
  ``signoff/mte_partition.toml`` holds the settings that both configurations share.
* Clock trunk nets that the router tapered beyond pin access, where it could not keep the
  trunk rule's spacing, are routed again after the routed repair and after the ECO's routing
  (DR-38). Route-96 had one such net; route-97 is route-96 with it mended.

The nine items of release 1.3, by number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Plan and review: the specification's section on spare cells and metal-only changes, reviewed
   before the scripts; SR-1 to SR-14 (SR-14 closed as FR-6 in release 1.5) and the five worked cases in
   ``doc/design_review.rst``.
2. Spares in the base: 132 clusters, every logic cell within 99.86 um of one; 2,571 spare cells
   and 33,144 um2, with 39 closed spare gates and 156 spare scan flops on the chains.
3. Base targets: all met on route-97 (figures below); no target missed.
4. The ECO flow: ``make eco``, from the patches in ``eco/`` to the ECO's database, GDS, netlist
   and its report of spares and new nets (``runs/eco-1.rst``).
5. ECO sign-off: ``signoff/mte_eco1.toml``, SIGNOFF PASS with frozen 4 of 4 and goals 11 of 11.
6. Tests: the patched bench's run ``search_count`` and field check, failing on the base RTL and
   passing on the patched RTL and the ECO's netlist; CI runs it at RTL; one hand mutant that
   clears the count a cycle late survives (SR-13).
7. Checks that cannot serve: none, and no 'tool:' row.
8. Records: ``runs/closure-6.rst``, ``runs/eco-1.rst``, ``runs/signoff-9.rst`` to
   ``runs/signoff-11.rst``, ``runs/release-6.rst`` and the pictures in ``doc/``.
9. Release: record signoff-11, then release run release-6 (below).

Status
~~~~~~

Run release-6, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 2178256 with
``build/`` empty, gave SIGNOFF PASS with the release bars for the base and for the ECO 1
revision, and every own check passed on both layouts. Its run of record is signoff-11 (clean
checkout of 4c25b06). The first runs of record, signoff-9 (ECO 1 broke the slew limit) and
signoff-10 on route-96 (both passed; the own clock trunk check failed on one net), are kept in
``runs/``.

Figures (signoff-11, base and ECO 1): setup +1.208 ns at slow, hold +0.156 ns at fast, register
skew 0.143 ns at slow, 19.250 and 19.253 mW, 46,759 placed cells and 795,910 um2 without the
2,571 spare cells, 1,942 hold cells. ECO 1 uses 49 spares and adds no cell.

Compatibility
~~~~~~~~~~~~~

Pins, outline, constraints and port budgets are those of release 1.2. The ECO 1 revision adds
the field above, and everything else at the ports and registers is unchanged; a DSP that ignores
bits 27:24 of search word 0 sees no difference. The clock insertion delays and the scan chains'
lengths change (``doc/integration.rst``), so a top balanced to release 1.2 must be balanced again.

Release 1.2
-----------

Release 1.2 takes out cells that layout added to release 1.1, with the same RTL, synthesized
netlist, clocks, outline and targets. It is the layout that ``make signoff SIGNOFF_ARGS=--release``
builds from a clean checkout of the commit that the README names, signed off by run release-5
with the release bars; the run of record is signoff-8. Its layout is route-86
(``runs/closure-5.rst``). A first build, route-77 (release-4 on commit 3c32a51, record signoff-7),
held 47,784 cells against the release's limit of 47,000 and is replaced; its records stay.

What changed
~~~~~~~~~~~~

* Timing-driven placement keeps none of its own repairs, which release 1.1 made before the cells
  had spread; the placement repair buffers the spread placement for slew, capacitance and fanout.
* The buffers that the repair of limits puts on nets that meet every limit, against the wiring
  still to come, are taken out again after the placement repair and after the repair behind the
  tree, wherever the merged net keeps at most 8 loads, 0.64 ns of slew at slow and 0.5 ns of setup
  slack; a new slew, capacitance or fanout violation stops the flow.
* The global routes get the timing repair alone, with a hold aim of 0.16 ns; limits that the
  wires break are repaired on the extracted wires after detailed routing.
* The repairs before routing size cells and swap pins for setup, and add no buffers.
* Tied pins share tie cells, up to eight within 40 um, after the placement repair.
* The scan chains are stitched again once the clock tree stands: flops on one clock leaf follow
  each other, then the leaves behind one gate, with the clk_ring stretch, its lockup latches and
  the chain heads as before. The clk_ring stretch is now in chain 3, and the scan definition view
  follows the new order.
* The hold repair after the tree aims at 0.14 ns and the routed repair at 0.17 ns, against 0.2 and
  0.21 ns; the SRAM inputs keep 0.045 ns more.
* The routed repair extracts every net exactly.
* A clock skew ECO on the routed layout, in two rounds, sizes clock cells and puts buffers ahead
  of early leaves until clk_core's registers lie within 0.13 ns at slow, on the wires as sign-off
  extracts them, and routes the changed nets again before the routed repair. Its new nets take the
  trunk rule.

Cells, area and power
~~~~~~~~~~~~~~~~~~~~~

The routed layout holds 46,713 standard cells with 793,510 um2, against 54,600 and 857,112 um2
(without taps, fill and macros): 7,887 fewer cells and 63,602 um2 less. Power on the workload at
typical is 19.285 mW against 19.616 mW. By class and cause, before and after, in
``runs/area-1.rst`` and ``runs/signoff-8.rst``.

Timing and skew
~~~~~~~~~~~~~~~

Setup at slow is +1.038 ns against +0.901 ns, hold at fast +0.160 ns against +0.192 ns. Register
skew at slow is 0.141 ns against 0.179 ns, which closes release 1.1's listed miss; at typical and
fast it is 0.144 and 0.142 ns against 0.111 and 0.093 ns. The clock ECO puts 387 buffers ahead of
clock cells.

Listed misses
~~~~~~~~~~~~~

* Register skew at typical and fast is above release 1.1's; the ECO balances slow, where the
  target stands.
* The clock skew ECO's count of buffers moves with the routing (22 on route-77, 387 on route-86).
* Release 1.1's other misses stand: one surviving mutant, the quiet registers left ungated, the
  band table's logic column, the missing stuck-at coverage, CI's equivalence with free registers,
  the random cycles in sign-off's RTL proof and the DRC rules that sign-off leaves out.

Release 1.1
-----------

Release 1.1 gates the clocks of the registers that stay quiet on the workload, with the same
function, clocks, outline and targets as release 1.0. It is the layout that ``make signoff
SIGNOFF_ARGS=--release`` builds from a clean checkout of commit 365a27e, and run release-3
signed it off with the release bars (SIGNOFF PASS). The run of record is signoff-5. Its layout is
route-39, which differs from route-38 (signed off as release-2 on commit 16d0c26) only in the
repair after routing.

What changed
~~~~~~~~~~~~

* Synthesis turns every load enable into latch-based clock gates of the kit, eight registers a gate
  at most: 559 gates over 3,961 register bits, beside the two gates that the RTL instantiates. It
  reads its own copy of the functional constraints for that (``tools/README.rst``).
* The pipelines that ran every cycle although their data changed rarely now load only with valid
  data: the complex multiplier's stages, the single-port SRAMs' read registers, the front end's
  sample register and the ring's status bytes. Each change's reason, and why no reader sees a
  difference, is in its commit and in ``runs/power-1.rst``.
* Every gate takes scan_en on its test enable, so it is open during shift.
* The clock tree is built through the gates with a skew bound of 0.1 ns. A gate's clock pin is a
  branch of the tree, and each gate roots a tree of its own whose nets to its last buffer level
  are trunk. Each single-port SRAM takes its clock from the net that feeds its read flops' gates.
* The clk_ring pads are ``sg13g2_buf_8``, which closes release 1.0's listed miss at the pad: the
  flow's own routed report reads at most 0.15 ns there and sign-off's timing 0.12 ns, against the
  0.4 ns clock limit.
* The repairs aim at 0.2 ns of hold before routing and 0.21 ns after it.
* The repair after routing times data nets against 0.68 ns. It calls ``repair_design`` only on a
  broken limit, so its slew margin had never acted, and route-38 left a net at 0.7993 ns against
  the 0.8 ns limit at slow with maximum RC; route-39's worst is 0.6944 ns.

Power
~~~~~

Sign-off's power on the workload at the typical corner fell from 38.24 mW to 19.62 mW,
48.7% lower, against the release's bar of 24 mW. Registers took 24.28 mW and take 7.71 mW, the
clock tree 7.91 and 6.00 mW, of which the gates take 0.95 mW. The quiet enabled registers' gates
alone reached 22.95 to 23.13 mW; the valid enables of the pipelines took about 3 mW more. The
breakdown by class, unit and register group, and the gate table, are in ``runs/power-1.rst``.

What the gates cost
~~~~~~~~~~~~~~~~~~~

Setup at slow is +0.901 ns against release 1.0's +1.207 ns. The worst path is the transform's
multiplier behind the RTL's transform gate, which the clock gates do not touch: its data path comes
out 0.40 ns longer than on the same endpoint of release 1.0 (7.15 against 6.75 ns), as synthesis of
the gated netlist builds it, with the same 0.16 ns of capture-before-launch skew. The worst gate
enable has +1.57 ns of setup and +0.23 ns of hold. Register skew is 0.179 ns at slow against
0.148 ns, because the tree builder balances the branches behind the gates against the free-running
ones only coarsely (``runs/closure-3.rst``). Hold at the fast corner is +0.192 ns in both modes.
The synthesized netlist has 38,998 cells against 44,374 (sign-off's count), because a gate
replaces the enable multiplexers of up to eight registers, and the placed design 54,600 against
55,649 with 857,112 um2 of cell area against 852,441. The hold repair's higher aims added about
4,000 delay cells on scan paths (``runs/signoff-5.rst``).

Listed misses
~~~~~~~~~~~~~

* Register skew is 0.179 ns at slow, above release 1.0's 0.148 ns (``runs/closure-3.rst``).
* One mutant of the new draw survives, because no input can make it visible at a port
  (``runs/survivors-3.rst``).
* 347 quiet enabled registers on clk_core and the ring node's 345 stay ungated, because synthesis
  finds their enables late or untimed, 2.2 mW in all; 326 quiet free-running registers still run,
  1.46 mW.
* The placed cell count, the band table's logic column, the missing stuck-at coverage, CI's
  equivalence with free registers, the random cycles in sign-off's RTL proof and the DRC rules that
  sign-off leaves out stand as in release 1.0.

Release 1.0
-----------

Release 1.0 hands the Recorder-MTE engine to the chip top as a hardened partition. It is the
layout that ``make signoff SIGNOFF_ARGS=--release`` builds from a clean checkout of commit
2267203, and run release-1 signed it off with the release bars (SIGNOFF PASS). The text views
that the top reads are committed in ``views/``, and sign-off held them equal to the ones that the
run built. GDS, netlist and SPEF are rebuilt by ``make views`` and listed with their sizes and
checksums in the release record, ``runs/release-1.rst``.

What is closed
~~~~~~~~~~~~~~

* Every target of the specification at the long-life grade, in both modes and at every corner,
  as the README's table gives them with their figures from run release-1.
* One routing marker that sign-off's routing check found on route-25 and the router's own check
  did not, cleared by a routing ECO (``runs/signoff-2.rst``).
* The hold margin that the flow aims at, 0.15 ns as sign-off reads the fast corner with minimum
  RC, in both modes (+0.168 ns in func and +0.165 ns in shift).
* Clock skew at its causes: 0.148 ns of register skew against 0.420 ns before
  (``runs/closure-2.rst``).
* The through bus's stages at their edges, and the scan chains' heads outside the placement
  regions.
* Timing models that match the block timed flat at every port, in functional and shift mode, and
  parasitics equal to sign-off's.
* A scan test of shift and of one capture on each clock, and a scan definition for the top's ATPG.
* Three of the four mutants that survived the first mutation run, now caught by the bench run
  ``stall_wake``.

Listed misses
~~~~~~~~~~~~~

These stand in the README and in ``runs/``. None of them fails a target.

* One mutant survives (``meas_unit.sv``, the operand register of the complex multiplier), because
  no input sequence can make it visible at a port (``runs/survivors-2.rst``).
* Equivalence in CI proves the placed netlist with registers free, not paired one to one, because
  synthesis drops RTL register bits that nothing reads (``tools/README.rst``).
* The placed design holds 55,649 cells against the 33,000 that the requirements estimate. The
  estimate was corrected, not the design (``runs/place-1.rst``), and the hold margin adds about
  2,600 delay cells (``runs/signoff-3.rst``).
* The placer does not follow the logic column of the floorplan's band table (DR-17). The layout
  meets timing and routes clean as placed.
* No stuck-at fault coverage figure is given, because no ATPG or fault simulation was run
  (``doc/test.rst``).
* The flow's own report of the routed layout reads 0.45 ns of slew at the output of the clk_ring
  pad buffer against the 0.4 ns clock limit. Sign-off's timing reads 0.385 ns there at slow with
  maximum RC, and its slew check passed, but its report does not show that pin. The two
  extractions differ by about 3.5% of capacitance.
* Sign-off's equivalence of the RTL with the final netlist is not a full proof: 392 of 21,159
  compare points, all in the rotator's multiplier, rest on 20,000 random cycles.
* Sign-off leaves out the kit's extra DRC rules and its density rules in a design of over 10,000
  cells, and the SRAMs are black boxes to DRC and LVS.
* The timing models carry no typical-corner model of shift mode.

Left to a later release
~~~~~~~~~~~~~~~~~~~~~~~

* An ATPG run on the scan definition, with a stuck-at coverage figure.
* A hold repair that times the fast corner on minimum RC itself, which would remove most of the
  margin's delay cells.
* Regions or fences for the transform's multipliers if the top needs the south band for its own
  wiring.
* A stronger clk_ring pad buffer, or one placed next to its load, so that the flow's own report
  also reads the pad's output within 0.4 ns. The pad's delay must then come back elsewhere, since
  the ring-to-core hold paths in shift mode depend on it.
* A full proof of the rotator's multiplier in the RTL-to-netlist equivalence, which now rests in
  part on random cycles.
