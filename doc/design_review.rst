Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements
and the plan. Each finding below came with a failing case, and the plan was changed as the fix
column says. A second reading of the plan and the requirements gave the findings R-1 to R-5.
Closure of the routed layout gave DR-12 to DR-15 and DR-17 (``runs/closure-2.rst``). The changes
that these brought to the clock plan, the floorplan and the repair margins were then read again
apart from the runs that made them, against the requirements, the specification and the runs'
reports. That reading gave DR-16, corrected the reason of DR-12 and the figures of DR-13, and
found no fault in the bus stages. How each item of the closure list that run signoff-1 left came
out is in ``runs/signoff-3.rst``. The last column names the test or run that covers
each finding. Its state at the latest run is kept in
the README and in ``runs/``.

Release 1.1 gates the clocks. Its runs gave DR-18, DR-19, DR-21 and DR-22 (``runs/closure-3.rst``).
The change was then read apart from the runs, against the requirements, the specification and
the RTL, constraint and flow changes, and that reading gave DR-20, DR-23 and DR-24. A reading of
the record of route-38 gave DR-25. Release 1.2's runs gave DR-26 to DR-33 (``runs/closure-4.rst``)
and DR-34 to DR-36 (``runs/closure-5.rst``), and a corrected note on writing timing views gave
DR-37. The spare cells and the metal-only change method of release 1.3 were reviewed before their
scripts by a reader who had only the requirements, the specification and the request, and that
review gave SR-1 to SR-12. Writing the patched testbench gave SR-13, and the runs of record of
release 1.3 gave DR-38. The wide derivative's floorplan plan of release 1.4 was reviewed
before its first layout by a reader who had only the requirements, the specification and the
request, and that review gave WR-1 to WR-10; its runs (``runs/closure-7.rst``) gave DR-39 to
DR-44. The run of record of the repaired RTL and the runs after it (``runs/closure-9.rst``) gave
DR-45 to DR-48, and the layouts of the mended search metric and RSRP (``runs/closure-10.rst``) gave DR-49 to DR-51,
and the layouts of RSRP from slot pairs and their release run (``runs/closure-11.rst``,
``runs/release-8.rst``) gave DR-52 to DR-54, and the layouts of RSRP from the lag magnitudes
(``runs/closure-12.rst``) gave DR-55 to DR-61. Verification of the search count revision at its ports, from the interface and the
specification alone, gave FR-1 to FR-8, which the RTL, the model and the documents repair
together; both outlines are laid out again from the repaired RTL. The release 1.1 reading worked
each valid enable through its readers, around either reset, in shift and capture and across SRAM
writes, and found no reader that sees a different value.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - A registered ``dsp_report_ready`` reaches the output register a cycle late: with ready low until edge 1000 and high from 1001 a word is taken twice, and a one-cycle drop of ready loses a word.
     - The ready pin drives the output register's load enable directly, inside the 3.93 ns that its budget leaves. The only unregistered port input.
     - bench run ``backpressure`` (random ready with single-cycle drops and long stalls, every word once and in order); placed and signed-off timing of the ready path
   * - DR-2
     - high
     - A core reset between two DSP writes on the through bus clears the stage valids, so both writes are lost without the DSP knowing.
     - The two shm stages have no reset and follow the input exactly two cycles later whatever either reset does.
     - shm checker in every bench run, including ``core_reset`` and ``ring_reset``; four-state reset check of ``shm_out_valid``
   * - DR-3
     - medium
     - Toggle-based crossings after a reset of one domain alone leave the core on defaults after an even number of writes, load reset values after an odd number, or tear a word.
     - Four-phase request and acknowledge idling low, and the whole register file is sent again when either reset ends.
     - bench runs ``core_reset`` and ``ring_reset`` (odd and even write counts, resets during a transfer, read-back, access in the first accepted cycle)
   * - DR-4
     - medium
     - Butterfly channels between facing banks are too small for whole butterflies (about 30,000 to 43,000 um2 against 109,000).
     - Channels hold only read and write registers, hold cells and add/subtract; multipliers sit west of the banks with a register stage each way inside a 9-cycle latency.
     - first placement: channel density and utilization, layout picture, worst bank to multiplier paths
   * - DR-5
     - medium
     - A 416.6 um macro beside the banks leaves the bank rows 28 um to spare, and a die 10% smaller loses the bus corridor.
     - Macros in east-west bands with a macro-free corridor of at least 60 um in every band; the specification states the narrowest core.
     - floorplan check on the real outline and on one 10% narrower, seen failing on the narrow one
   * - DR-6
     - medium
     - Shift mode times both clocks together, so a held configuration bit misses hold by 0.2 to 0.45 ns when clk_ring's tree is shorter.
     - clk_ring's tree is padded to clk_core's insertion delay at slow and fast, and hold is repaired against both modes.
     - sign-off hold in shift at slow and fast; the clock tree report of both insertion delays
   * - DR-7
     - medium
     - Stitching by location can put a lockup latch on a synchronizer's first-stage output, which fails the crossing check after layout.
     - A synchronizer's stages stay consecutive in their chain and a chain never changes domain right after a first stage.
     - CI chain check, seen failing on a chain stitched wrongly; sign-off crossings after routing
   * - DR-8
     - low
     - The transform count left out ring latency, the last drain and ring-write collisions (395 to 402 cycles against 400).
     - Butterfly ordering drains the pipeline once; ring latency 2, butterfly latency at most 9, three-entry holding buffer: 331 cycles, 385 if every stage refills.
     - workload run figure ``transform_cycles`` with ring writes landing inside window loads; RTL assertion on the holding buffer
   * - DR-9
     - low
     - The SRAM clock-to-output was quoted at the table's fastest entry, 0.1 ns optimistic.
     - Quote 7.06 ns derated. Each SRAM's clock pin and its read flops shared a leaf buffer up to route-18; from route-21 each SRAM had a leaf of its own (DR-13), and from route-37 the single-port SRAMs take the net that feeds their read flops' gates (DR-21).
     - placed and routed timing of every SRAM read path at slow; the SRAM read report of ``make final``
   * - DR-10
     - low
     - A clipped sample rotated by 45 degrees reaches -46341, and a full-scale tone reaches 39,554 in transform stage 3.
     - Sine and cosine amplitude 23170; every stage saturates.
     - bench run ``overflow`` and the model's tests with clipped full-scale input and a full-scale tone
   * - DR-11
     - low
     - One butterfly gives about 570 cycles a transform and cannot meet 400 cycles or 64 offsets a slot.
     - Only ``NUM_BUTTERFLIES`` = 2 can sign off.
     - the throughput goals at 2
   * - R-1
     - medium
     - A short core reset while a status transfer has request and acknowledge high: the core's next request meets the stale acknowledge and the ring never sees it.
     - After its reset each requester keeps its request low for at least four clk_ring cycles and until its synchronized acknowledge is low. The reload after a core reset is asked for by a separate ready level.
     - unit test of the crossings with short resets in every handshake phase; bench run ``core_reset``
   * - R-2
     - medium
     - The first NRS window after a search would mix samples from before and after the write pause, and feed a corrupt first update to RSRP and both loops.
     - The ring address keeps advancing during the pause, writes resume at a slot start after the search, and windows before valid_from are never used.
     - model and bench run ``workload``: the slot after the search is skipped and the next one matches the model
   * - R-3
     - medium
     - An asynchronous ring reset clears the held configuration data while the core captures it, so the core can add a wrong cell.
     - The held data has no reset; only request and acknowledge are reset, and the data changes only while the handshake is idle.
     - unit test of the crossings with ring resets during a transfer; bench run ``ring_reset``
   * - R-4
     - medium
     - A wake in the first cycle after a core reset could start a search before the configuration and the NRS sequences are back.
     - The search starts only when TRACK_EN arrives in the reload and the serving cell is filled.
     - bench run ``wake_after_reset``
   * - R-5
     - low
     - Scan capture across the two clocks relies on zero skew between pins on opposite sides of the block, which chip timing cannot check.
     - In capture only one of the two clocks pulses; the rule is in the scan specification and the integration notes.
     - integration notes and the scan section of the specification; no test at block level
   * - DR-12
     - medium
     - Scan chain 0 began on a read register among the packed rows in front of the channel SRAM's pins. Its scan-in net needs delay cells for hold at the fast corner, the routed repair's cells there did not route and were put back, and sign-off read +0.044 ns (route-14).
     - Each chain starts on the first lone flop of its order that no placement region holds.
     - sign-off hold at the fast corner, +0.119 ns on route-15 with the SRAM inputs then worst
   * - DR-13
     - medium
     - Moving each SRAM's clock pins onto its read flops' leaf pushed seven flops onto the SRAMs' own leaves, a level higher, which clocked them 0.2 ns early: 0.22 ns of the 0.420 ns of skew, and 0.395 ns off the channel SRAM's read path (route-14).
     - The SRAM clock pins stay on the leaves that the tree builder gives them (the two-port banks; the single-port SRAMs since DR-21), and no register may share one. An SRAM is clocked about 0.22 ns before its read flops at slow, of which the read path keeps 0.11 ns after derates and the common-path credit; the inputs give up 0.35 ns of setup and keep 3.86 ns.
     - the SRAM read report of ``make final``; ``make clock-report``; sign-off clock skew, 0.114 ns on route-23
   * - DR-14
     - medium
     - Both stages of the through bus were placed in the south band, so the wire from the north pins to the first stage ran the height of the block inside the 4.3 ns input budget.
     - A placement region within 120 um of each edge holds its stage.
     - ``make check-layout`` in CI (every stage flop within 150 um of its edge)
   * - DR-15
     - low
     - The routed repair extracts one nominal model, and sign-off's fast corner with minimum RC read hold, endpoint by endpoint, up to 0.031 ns lower on register paths and 0.059 ns lower on SRAM inputs (route-23), so the repair's 0.15 ns fell to 0.103 ns at sign-off.
     - In the flow alone, the routed repair aims at 0.185 ns and the SRAM clock pins carry 0.075 ns of hold uncertainty.
     - sign-off hold at the fast corner in both modes
   * - DR-16
     - medium
     - A clock pin's uncertainty replaces its clock's, so the flow's hold uncertainty at the SRAM clock pins also took away the 0.25 ns of setup uncertainty at every SRAM input during repair, and the flow's final constraints carried the pin values.
     - The pins get the setup uncertainty of clk_core with the hold value, and both go back to the clock's values once the routed repair is done.
     - the constraints of the final layout (``build/final/mte.sdc``) hold no pin uncertainty; sign-off reads only ``constraints/``
   * - DR-17
     - low
     - The placer does not follow the logic column of the floorplan's band table: the ring node stands between banks 0 and 1, and most of the transform's multipliers and add and subtract stages in the south band.
     - None. Only the read registers, the report queue and the bus stages are held by regions, and the layout meets timing and routes clean as placed. The specification describes the placement as built.
     - sign-off timing and routing; the placement picture in ``doc/``

   * - DR-18
     - medium
     - With clock gating on, synthesis gated no enable at all, because it takes an asynchronous clear behind the reset pins' exceptions, or behind ``test_mode``, which case analysis holds only in timing, as untimed, and leaves every enable behind such a clear with its multiplexer.
     - Synthesis reads a copy of the functional constraints without the two exceptions on the reset pins and with ``test_mode`` timed; layout and sign-off read the constraints as written.
     - the synthesis log's gate count; sign-off's RTL proof and equivalence and CI's equivalence on the gated netlist
   * - DR-19
     - medium
     - Scan hops between registers behind different gates lost hold: +0.114 ns with a tree skew bound of 0.3 ns (route-28) and +0.131 ns with 0.15 ns (route-30), where the routed repair could not win back what detailed routing took.
     - Tree skew bound 0.1 ns, hold repair before routing aimed at 0.2 ns, routed repair at 0.21 ns.
     - sign-off hold at the fast corner with minimum RC in both modes
   * - DR-20
     - high
     - A trunk rule that ended the trunk at the gates made the root net of clk_core a leaf, because the transform's gate hangs on it beside the four buffers of the next level: the root ran at single width on Metal2 and Metal3, and 48 trunk nets stood below leaf nets, while the trunk check passed (route-37).
     - A gate's clock pin is a branch like an SRAM's and makes no net a leaf; every net that drives a buffer and no register is trunk, behind a gate too. The trunk check fails on a trunk net below a leaf net.
     - the clock trunk check, with its bad input ``trunk_below_leaf``
   * - DR-21
     - medium
     - The single-port SRAMs' read registers sit behind gates, and the tree builder clocked the channel estimates SRAM 0.18 ns after its read flops instead of before them; its read became the worst setup path, +0.959 ns (route-35).
     - After the tree, each single-port SRAM whose read flops are gated takes its clock from the net that feeds the gate of most of them, which carries no register.
     - the SRAM read report of ``make final``; sign-off setup at slow
   * - DR-22
     - low
     - The clk_ring pad buffer, ``sg13g2_buf_2``, drove its trunk wire to 0.51 ns of slew in the flow's routed report (route-28), over the 0.4 ns clock limit.
     - The pads are ``sg13g2_buf_8``.
     - the flow's routed report and sign-off's slew check
   * - DR-23
     - low
     - The smallest gated group of four bits rested on a gate costing about one and a half registers' clock power, where the power report gives 2.5 uW for a gate and 4.8 uW for a quiet register, so groups of one to three bits were left ungated although they save power.
     - Every group is gated, since a gate pays for itself from one register while its enable is on in under half the cycles, and no enable reaches 13% on the workload.
     - the gate table of the power report of the run of record
   * - DR-24
     - low
     - The specification still hung each SRAM on a leaf of its own, and the integration and test notes gave release 1.0's figures after the views had changed.
     - The documents describe release 1.1 and take its figures from its run of record.
     - ``doc/spec.rst``, ``doc/integration.rst``, ``doc/test.rst``
   * - DR-25
     - low
     - The repair after routing calls ``repair_design`` only where a limit is broken, so the 20% slew margin that it passes on never acted: route-38 left a net at 0.781 ns in the flow's slow extraction and 0.7993 ns at sign-off's maximum RC, against the 0.8 ns limit, with the flow's report clean.
     - The routed repair times data nets against 0.68 ns and gives the grade's limits back before the stage writes its constraints.
     - sign-off's slew check at slow with maximum RC (0.6944 ns on route-39)

   * - DR-26
     - medium
     - Timing-driven placement kept the two repairs that it made at overflow 0.29 and 0.17, before the cells had spread: 6,172 buffers and inverters (45,886 um2) on paths with over 1 ns of slack (route-39, ``runs/area-1.rst``).
     - Placement keeps none of its own repairs; the placement repair buffers the spread placement, and the repairs before routing only size cells and swap pins for setup.
     - cell counts of route-40 and route-52 (``runs/closure-4.rst``); sign-off's setup (+1.118 ns on route-77)
   * - DR-27
     - medium
     - The hold aims of 0.2 and 0.21 ns padded 5,029 of 5,055 scan hops, whose bare slack is 0.168 ns on average, because chains stitched by place crossed clock leaves (3,530 hops) and gates (2,551) and those hops lost slack after routing.
     - Chains stitched again by clock leaf after the tree (about 1,090 hops between leaves, 620 between gates); aims 0.16 ns after the tree and 0.17 ns after routing, SRAM inputs 0.045 ns more.
     - ``make area-report`` hold classes; ``make scan-test``; sign-off's hold (+0.158 ns on route-77)
   * - DR-28
     - low
     - The tree builder splits tie cells again by a wire rule of its own: 1,338 ties came back on route-41 after they had been shared.
     - The shared tie nets are dont_touch; sign-off's fanout, capacitance and slew limits still hold them.
     - sign-off's electrical check; tie count in ``make area-report``
   * - DR-29
     - medium
     - Register skew is set after routing: the latest registers of a routed layout sat at the median at the tree stage and at global route (correlation 0.74), and the tree builder's own bounds and its repair did not bring it under 0.15 ns (route-43 to route-49).
     - A clock skew ECO on the routed layout, on the wires as sign-off extracts them, in two rounds, within 0.21 ns of clock-pin slew at slow, since downsizing leaves broke sign-off's 150 ps at typical (route-53); buffers of least power first.
     - sign-off's clocks check and latencies (0.134 ns at slow on route-77, 0.141 ns on route-86); ``make clock-report``
   * - DR-30
     - medium
     - The ECO reads the registers' latencies up to 0.01 ns lower than sign-off (0.130 against 0.142 ns on route-74), balances slow alone, since the flow's fast arrivals read 0.123 ns where sign-off read 0.162 ns (route-55), and comes out differently from one placement to the next (route-75: 0.157 ns at slow and 0.187 ns at fast with a span of 0.135 ns).
     - Listed as a weakness: the ECO aims at 0.13 ns, and each layout's skew is read from sign-off at every corner.
     - sign-off's latencies at slow, typical and fast (0.134, 0.154, 0.156 ns on route-77; 0.141, 0.144, 0.142 ns on route-86)
   * - DR-31
     - medium
     - With the hold repair after the tree aiming at 0.12 ns, a scan hop between two gates left at 0.128 ns stayed there through the routed repair, which aims at 0.17 ns, and sign-off read 0.130 ns (route-72). The layout's own parasitics read 0.128 ns on it in a session of one corner; why the routed repair, which times both corners in one session, did not mend it was not found.
     - The repair after the tree aims at 0.14 ns, and the routed repair extracts every net exactly. The cause stays open and is listed.
     - sign-off's hold (+0.158 ns on route-77, +0.160 ns on route-86, +0.130 ns on route-72)
   * - DR-32
     - low
     - The cell growth report skipped the synthesized names that hold a ``$``, so release 1.1's growth counted the 559 clock gates of synthesis as added in floorplan (16,161 against 15,602).
     - The name pattern takes ``$``.
     - ``make cell-growth`` on route-39 (38,998 synthesized cells, sign-off's count)
   * - DR-33
     - medium
     - The clock trunk check failed after sign-off passed (run signoff-6, route-74): the router tapered the clk_ring trunk between two pads to 0.2 um for 76 um along the east edge, and the ECO's buffers drove nets that took no trunk rule (route-73).
     - The ECO's new nets take the trunk rule; the repair after the tree aims at 0.14 ns, whose routing keeps every trunk whole (route-77). The cause was found with DR-38: the router writes wire that cannot keep the rule's spacing at the default width, as taper, and counts it only in a warning (DRT-9919, DRT-9920); since route-97 such nets are routed again.
     - ``make clock-trunks`` (0 trunk nets off the rule on route-77 and route-86, 1 on route-74)
   * - DR-34
     - medium
     - The place-and-route tool's repair of limits on estimated wires splits nets that meet every limit: on route-77's placement 859 of its buffers split nets that would have had at most 8 loads, and a second call at no margin put 873 back for 7 slew and 5 fanout violations; no setting of the tool leaves them (``runs/closure-5.rst``).
     - ``flow/trim_buffers.tcl`` takes them out after the placement repair and after the repair behind the tree, within 8 loads, 0.64 ns of slew at slow and 0.5 ns of setup slack, batch by batch with undo, and stops the flow on any new slew, capacitance or fanout violation (seen to fail with the slew bound widened).
     - sign-off's electrical check and cell count (route-86: 1,116 and 991 buffers out, 46,713 cells)
   * - DR-35
     - medium
     - The repair of limits on the global routes inserted 351 buffers for 39 slew violations on route-77, 315 of them on nets of seven and eight loads. Without it and with the hold aim of 0.14 ns there, the routed repair put back hold fixes whose routing broke a rule and ended short of its aim (sign-off +0.1492 ns on route-82, +0.1119 ns on route-83).
     - The global-route stage runs the timing repair alone (``flow/grt_repair.tcl``) with a hold aim of 0.16 ns; limits are repaired on the extracted wires after detailed routing.
     - sign-off's hold and electrical checks (route-86: +0.1596 ns, electrical 19 of 19)
   * - DR-36
     - low
     - Clocking the SRAMs earlier takes hold cells off their inputs (971 to 615 after the tree on route-79), but taps on the tree's own nets spread the registers behind them to 0.305 ns at slow, and a tree of the SRAMs' own from the root buffer's input gave 0.151 and 0.153 ns of register skew at sign-off (route-83, route-85).
     - Not taken: the SRAMs keep the clocks of release 1.2 (``runs/closure-5.rst``).
     - sign-off's latencies of route-83 and route-85
   * - DR-37
     - low
     - A timing view written with several corners loaded can take the slow corner's clock-to-output into the fast view and hide hold misses at the top.
     - None needed: each of the six timing views is written in a session of its own with only its corner's libraries read (``make views``), and the views are compared with the block timed flat at slow and fast in both modes.
     - ``make views`` (model comparison), sign-off's ``rebuilt``
   * - DR-38
     - medium
     - Route-96's ``clknet_leaf_38_clk_core``, a net of the tree builder that drives a level-5 buffer and six clock gates and so takes the trunk rule from the tree stage on, was routed with 13.5 um of Metal4 and Metal5 at 0.2 um where the router tapered the rule near its pins; the own clock trunk check fails on it in both layouts of release 1.3.
     - Cause: where the router cannot keep the rule's spacing it writes the wire at the default width as taper and warns only by count (DRT-9919, DRT-9920). A step after the routed repair and after the ECO's routing (``flow/trunk_reroute.tcl``) routes again every trunk net with a narrow piece over 1.5 um on Metal4 or Metal5, up to three rounds; on route-96's database it found this net alone, which then routed whole (route-97, ``runs/closure-6.rst``).
     - own check ``clock-trunks`` failing on route-96 (runs signoff-9 and signoff-10) and passing on route-97 and its ECO 1 (run signoff-11)
   * - SR-1
     - high
     - Grid points that move out of the bus stages' regions or stop short of a read region leave logic cells up to 118 um from every cluster, so the coverage check stops the flow.
     - Clusters are added in the free rows nearest to every uncovered cell, inside the report queue's and bus stages' region stripes where no free rows reach, until every logic cell is within 100 um; the check runs in the placement stage, so CI runs it too.
     - flow stage ``spares`` and its coverage check (route-87: 121 grid clusters left 1,295 cells out of reach, 13 added clusters brought the worst to 99.00 um); ``make spare-check-case`` sees the check fail at a reach of 20 um
   * - SR-2
     - medium
     - The change method has no electrical step: a new load on a base net merged to eight loads breaks the fanout limit, and a new load at 100 um on an ``sg13g2_o21ai_1`` net at 0.64 ns takes it to about 0.85 ns.
     - Found true at the first run of record (signoff-9): 34 pins over the slew limit (2.07 ns) and a fanout of 9 on the ECO layout. The patch now reuses only base nets with room for a load, keeps a base inverter or buffer as the driver of a net it re-drives, places a re-driving spare where the old driver stood, and gives nets over 150 um (or 300 um of star wire) a spare buffer beside the driver. ``make eco`` itself checks no limit; sign-off does.
     - sign-off ``electrical`` on the ECO layout (signoff-9 failed, signoff-10); ``runs/eco-1.rst``
   * - SR-3
     - medium
     - The router also rewires neighbouring nets and clock wires when it routes the touched nets, and the base has 10 ps of hold margin and 9 ps of skew margin.
     - The change script counts every net whose wiring differs from the base's, and sign-off times the whole ECO layout again against the base's margins as goals.
     - ``make eco`` layout report (nets changed beyond the touched ones); the ECO configuration's goals on setup and hold
   * - SR-4
     - medium
     - With no diode to add, a delay cell's input takes only 109 um of gate-side wire before the antenna ratio fails.
     - Each cluster carries an ``sg13g2_antennanp`` with its pin on the cluster's tie. The change script repairs antenna faults on the new nets with jumpers only; wiring a spare diode onto a net is not scripted yet, since ECO 1 needed none.
     - sign-off ``antenna`` on the ECO layout; ``make eco`` router log
   * - SR-5
     - medium
     - Random simulation misses a difference that shows only when a 24-bit compare is equal, and the first plan compared only register next states and outputs.
     - SRAM inputs are compared too, and each register's next state takes its clock gates' enables; the final ECO netlist is compared again by simulation, and sign-off proves it equal to the patched synthesis.
     - ``make eco`` function report; sign-off ``equiv`` and ``rtl`` of the ECO configuration
   * - SR-6
     - medium
     - A spare gate's enable tied low is a constant to the timer, so every spare register is unclocked in functional mode (312 unconstrained endpoints on route-89's global routes), and a tree built behind such a gate counts as clock power.
     - The gate's enable comes from the first spare flop behind it, which resets to 0 and loads 0, so timing sees a clock and the gate stays closed. The gate and its four flops stand in one cluster, and the gate's clock pin joins the tree only after it is built, because as a sink of the tree builder it made the tree 0.26 ns deeper and 1.3 mW dearer (route-91). Power is taken on simulated activity, in which the closed gates' outputs stand still (67 uW for the 39 gates).
     - sign-off ``constrained``, ``clocks`` and ``power`` on the base; route-89 to route-96 in ``runs/closure-6.rst``
   * - SR-7
     - medium
     - The edge at which word 0 enters the report queue is not visible at the ports, so a wake near the end of a search has two possible outcomes, and the first wording counted a search at edge E + 1 before a wake at E.
     - The interface defines the wake's effect at E + 1 and states the window in which both outcomes are correct; the bench accepts exactly the two outcomes there and checks every other report exactly.
     - patched bench, run ``search_count`` (six wakes swept across the window)
   * - SR-8
     - low
     - A wake during a search makes that search report 1 and the search that the held wake arms report 2.
     - Kept, as the field counts searches completed since the wake; the interface says so.
     - patched bench, runs ``wake_hold`` and ``search_count``
   * - SR-9
     - low
     - The 99 um coverage is a straight-line figure; a route to the cluster can be 140 um and cost 0.155 ns at slow.
     - The specification gives both figures and the 140 um cost.
     - the ECO's timing report of every new path
   * - SR-10
     - low
     - The clusters hold no tie-high cell for a register that loads on every cycle.
     - The constant 1 comes from an unused spare inverter whose input stays on its tie-low.
     - none yet: ECO 1's registers load under an enable
   * - SR-11
     - medium
     - The spares serve clk_core only, so a change in the ring node needs registers on clk_ring with the ring's reset.
     - None in release 1.3: such a change cannot be made on metal alone, and the specification says so.
     - listed in the README
   * - SR-12
     - low
     - The spare delay cells have the hold cells' master and could be counted against the limit of 2,500 hold cells.
     - Hold cells are counted without spares, which are a class of their own in both cell reports.
     - ``make cell-growth``, ``make area-report``
   * - SR-13
     - low
     - A mutant that clears the count one cycle late only moves a report from one of the two correct outcomes to the other, so no test at the ports can catch it.
     - None: the interface leaves the queue's latency free, so the port cannot show the edge. Listed.
     - hand mutants of the patched bench
   * - WR-1
     - high
     - The cell state stands in the north-east corner, while measurement, which reads and writes it on every accumulator update (about 137 nets), sits in the west column: about 1 mm to 1.9 mm of wire for each net, and 270 to 410 buffers.
     - Tried: route-100 moved the cell state west along the north edge, over the middle rows. Setup was the same (+0.827 against +0.832 ns, the worst paths of both in measurement's group sums and the transform's multipliers), power 0.51 mW higher and hold 0.138 ns, so the cell state stays in the north-east corner.
     - route-99 and route-100 (``runs/closure-7.rst``)
   * - WR-2
     - medium
     - The west column's rows (about 317,000 um2 after read and tie rows) cannot hold the front end, NRS unit, measurement, loops and scheduler, about 445,000 um2 once routed, and no region holds them there.
     - The plan's unit places are the placer's to choose, as in the base (DR-17); the specification now says so and names where they stood on route-99. The placement density of 0.74 lets each unit gather where its wires pull it.
     - ``doc/wide_units.png`` from the run of record; ``make check-layout VARIANT=wide``
   * - WR-3
     - medium
     - Flops at the west ends of the bus stage regions lie 118 to 180 um from any free row, and cells added after placement (clock, repair and hold cells) are never checked for spare reach.
     - The spare step adds clusters inside the regions' free stripes too, which the specification now says (route-98 put 9 of its 13 added clusters there, the farthest cell at 99.00 um). The reach is checked again on the routed layout, clock tree buffers left out (``make spare-reach``, an own check of the derivative); the same check on release 1.3's routed base finds 9 hold cells at up to 126.5 um, listed there.
     - ``make spare-reach VARIANT=wide``; ``make spare-check-case``
   * - WR-4
     - medium
     - The requirements fix the outline at north-south 1.4 times east-west and 52% utilization, and the derivative departs from both; its 60% ceiling rests on the base's netlist.
     - The specification states that the requirements' outline is the base's and the derivative's is its slot's, held by the die area and aspect goals of ``signoff/mte_wide.toml``. The count was 58.7% for release 1.4's RTL and is 60.5% for the repaired RTL of FR-1 to FR-8 (35,700 um2 of synthesized cells more), so the ceiling in ``flow/plans/wide.plan`` is 61%, since the die stands within 0.3% of the slot's area (``scripts/outline.py --plan flow/plans/wide.plan``).
     - sign-off goals ``die_area_um2`` and ``die_aspect``; ``make check-layout VARIANT=wide``
   * - WR-5
     - low
     - Slips: row heights quoted between macro edges, not rows; the widest macro row is the north one (1,301 um), not a bank row; the corridor claim worded as bands; coordinates mixed between die and core.
     - Corrected in the specification: every place in die coordinates, rows after halos (202 and 577 um), the widest row, and the corridor free of macros and halos, which the layout check tests with the narrowest core from the description.
     - ``make check-layout VARIANT=wide`` (corridor, narrowest core)
   * - WR-6
     - low
     - The NRS store's reason was wrong: it is filled by the Gold generator when a cell is added and read for descrambling.
     - Corrected in the specification's macro table.
     - none needed
   * - WR-7
     - low
     - The clock plan leaves the root, the trunk's routes over macros and the skew ECO unstated, and the base met its skew by 9 ps only after the ECO.
     - The skew did come out high (route-98 to route-102: 0.146 to 0.177 ns). The ECO's inserted delay buffers came out later once routed; the derivative runs a third skew round that only resizes (DR-41). The trunk rule held on every layout that passed the own trunk check, which sign-off's clock slew and the own check judge.
     - own clock trunk check; register skew from sign-off's sink latencies
   * - WR-8
     - low
     - The pin order is given only as ranges, and the base's density holds at the channel mouths and the corner of bank 3 are not carried over.
     - The specification gives the order along each side. The holds are the same step (``mouths`` of the description), applied to the bank column in both outlines.
     - ``make check-layout VARIANT=wide`` (pin sides)
   * - WR-9
     - low
     - The plan quotes figures from unnamed placements.
     - The figures now name their runs (route-98, route-101) in ``runs/closure-7.rst``.
     - ``runs/closure-7.rst``
   * - WR-10
     - low
     - The grid's feed is unstated: straps per net and the edges that feed them.
     - Each net has 18 TopMetal2 straps from the west to the east die edge, both ends supply pins; the specification and the integration notes say so.
     - sign-off ``ir``; own shift IR drop and current density checks
   * - DR-39
     - high
     - On route-99 and route-100 the scan stitch placed the clk_ring stretch at the end of its column, so the second lockup latch was never made and a clk_ring flop fed a clk_core flop's scan input: sign-off setup -1.160 ns in func, hold +0.090 ns in shift.
     - The stretch goes in ahead of the column's last flop at the latest, and the stitch stops unless it made two latches. The base's stretch stands mid-column and its layout is unchanged.
     - route-101 on; sign-off ``slack``; scan test
   * - DR-40
     - medium
     - On route-101 the legalizer moved a cell from within the spare reach to 100.2 um, and the placement stopped.
     - The derivative's spare step gives a cluster to every cell beyond 95 um (spare margin 5 um in its description; the base keeps 0).
     - the spare reach check at placement and ``make spare-reach``
   * - DR-41
     - medium
     - Route-102's skew ECO read 0.110 ns at the end of both rounds and sign-off 0.166 ns: registers behind buffers that the ECO had inserted came out up to 0.06 ns later once their wires were routed.
     - A third round on the routed wires that only resizes, for the derivative (route-104: 0.136 ns). A window of 0.08 ns (route-103) and a third round that inserts buffers (route-105) were tried and dropped.
     - register skew at sign-off
   * - DR-42
     - medium
     - On route-102 the ECO put a buffer ahead of a clock gate, so the gate's leaf net drove a buffer at the default width and the own clock trunk check failed.
     - That leaf net takes the trunk rule with the buffer's output net.
     - own clock trunk check
   * - DR-43
     - medium
     - On route-102 and route-104 the timing model read ring_out_data[4]'s minimum clock to output at slow 0.6 ps later than the block, over the 0.5 ps allowed: the ring node stood 1.2 mm from its pins. Once the ring's stages were held by the pins (route-106), a lone lockup latch's leaf took two spare gates and reached 159 ps of clock slew at typical.
     - The ring's pass-through stages are held by the east pins by a region of stripes, and a spare gate no longer joins a net that clocks a lockup latch.
     - ``make views VARIANT=wide`` (model check); sign-off ``clocks``
   * - DR-44
     - medium
     - Route-107 failed the own clock trunk check on two nets: a leaf that became trunk (DR-42) kept 2.9 um of Metal3 to its load's pin, which the step that routes tapered trunks again did not look for, and a trunk that came down on the Metal4 track over its driver's upright output pin was tapered for the pin's length in every reroute, since the cell sites and the Metal4 tracks share the 0.48 um pitch.
     - The step also routes again a trunk net with a piece below Metal4 longer than the check's 2 um of pin access, and a net tapered again after a round of its own is routed once more with its tapered tracks blocked, the blockages then removed (route-109). Route-108's attempts (no skew buffer on a leaf net, neighbours routed with the tapered net) had not mended either.
     - own clock trunk check on route-109 and in the run of record; the base's final DEF unchanged
   * - DR-45
     - high
     - Route-115 failed sign-off's electrical check: 0.6635 ns of clock slew at transform bank 3's B_CLK at slow, against 0.5952 ns. A spare clock gate south of the bank joined the bank's clock leaf, because the joining step measured to instance origins and a macro's origin is its south-west corner, while the bank's clock pin is on its north edge; the leaf's wire ran round the macro.
     - Nets that clock an SRAM take no spare gate, and the distances run between pins (flow/post_cts.tcl).
     - sign-off's electrical check on route-116 and route-118, and in the run of record
   * - DR-46
     - high
     - Route-115 failed sign-off's DRC with two M2.b markers (Metal2 space 0.21 um), 0.04 um notches at the top of bank 3's pins A_DIN[5], A_BIST_DIN[5] and B_BIST_DIN[5]: the three neighbouring pins, 0.51 um apart, shared one tie net, and the router joined them by Metal2 jumpers across the pins' ends whose shapes stand 0.01 um apart in height. The detailed router's own check passed them.
     - A tie group takes no pin within 0.75 um of one that it holds (flow/share_ties.tcl), so neighbouring macro pins never share a net.
     - sign-off's DRC on route-116 and route-118, and in the run of record
   * - DR-47
     - medium
     - Route-114 failed the own spare reach check: six hold cells that the routed repair put on output ports by the east edge lay up to 114.27 um from every spare cluster, since clusters were added for the cells of the global placement only.
     - The base's plan makes points every 20 um along the free rows count as cells (record spare_row_step), which added two clusters. The derivative's cells stood within reach without them (96.49 um on route-115, 97.49 um on route-118), and its plan leaves them out.
     - own spare reach check on route-116 (98.66 um) and in the run of record
   * - DR-48
     - medium
     - The routed repair can end short of its hold aim when the rounds that mend an endpoint are undone: with spare gates kept off the SRAM clocks, a scan hop into u_fe.nco_phase[14] stayed at 0.127 ns through six rounds, and sign-off read 0.1317 ns against the 0.15 ns target.
     - A hold ECO after the repair (flow/hold_eco.tcl) gives each endpoint under 0.16 ns one delay cell, on the repair's wires and margins, and reroutes the changed nets; more than 20 such endpoints stop the flow. It mended two SRAM inputs on route-118 and found none on route-116.
     - hold in sign-off on route-116 and route-118, and in the run of record; the stage's log in the routed stage
   * - DR-49
     - high
     - The base's first layout of the mended RTL (route-119) drew 20.782 mW against the 19.62 mW goal. Its tree was heavier than route-116's (clock cells 7.27 against 6.21 mW), and 203 registers of the ring's core-side register copy, which change only with a config word, were clocked every cycle (about 1 mW), since synthesis gates no enable that it reads as late or untimed; the transform banks loaded their request registers every cycle (0.85 mW).
     - A clock gate of its own on config_held_valid for the register copy in rring_core, and load enables on the banks' write data and addresses, which synthesis gates.
     - power in sign-off on route-121 (18.126 mW) and route-125, and in the run of record; ring and transform unit tests and every top testbench run
   * - DR-50
     - high
     - The place-and-route tool's repair closes a miss of under 4% of the period at any price and leaves a larger one mostly alone. On the derivative's route-120 the tree left -0.28 ns against the aim of 0.5 ns, the repair after it changed nothing, and sign-off read +0.140 ns against the +0.80 ns target.
     - The repairs after the tree and on the global routes reach their aim in steps of at most 0.3 ns (tools/setup_steps.tcl).
     - the stage logs of route-122 (-0.11 to +0.91 ns after the tree); setup in sign-off on route-121 and route-125
   * - DR-51
     - medium
     - With the aim of 0.5 ns on the global routes, route-123 left the derivative's transform multiplier at +0.93 ns there and +0.888 ns in the routed repair's reading, and sign-off read +0.745 ns.
     - The derivative's repair on the global routes aims at 1.0 ns (GRT_SETUP_MARGIN).
     - setup in sign-off on route-125 and in the run of record
   * - DR-52
     - medium
     - On the derivative with RSRP's slot pairs (route-129) the transform multiplier read +0.99 ns on the global routes, +0.673 ns on the routed wires and +0.519 ns at sign-off, against the +0.80 ns target; the routed repair, aiming at 0.05 ns, had nothing to repair. A global-route aim of 1.4 ns left the routed wires at +0.594 ns (route-130).
     - The derivative's routed repair, which sees the routed parasitics, aims at 0.9 ns of setup (ROUTED_SETUP_MARGIN); the base's stays at 0.05 ns.
     - setup in sign-off on route-131 (aim 0.8 ns, +0.757 ns) and route-132 (+0.831 ns), and in the run of record
   * - DR-53
     - medium
     - Route-129's hold read +0.1447 ns at sign-off on a shift hop from the ring's core-side status request into the ring node's synchronizer, under the derivative's routed hold aim of 0.17 ns by 0.025 ns, as the base had on route-112.
     - Both layouts' routed repair aims at 0.19 ns of hold (ROUTED_HOLD_MARGIN).
     - hold in sign-off on route-131 (+0.1574 ns) and route-132 (+0.1657 ns), and in the run of record
   * - DR-54
     - medium
     - Run release-8 read the base's register skew at 0.157 ns at slow, over release 1.2's 0.15 ns target, where the clock skew ECO's last pass had read 0.115 ns. Its first round ended at 0.116 ns by its own reading, and its second began at 0.171 ns once those changes were routed: buffers that a round puts ahead of early leaves are first estimated, and the base's flow did not read the second round's once routed. The derivative read 0.151 ns; its third round began at 0.180 ns and found no resizing step for 248 early leaves.
     - The base runs the derivative's third round on the routed wires, which only resizes (CLOCK_SKEW_ROUNDS). The derivative's 0.151 ns stays a listed miss.
     - register skew from ``make clock-report`` on route-133 (0.136 ns at slow) and in run release-9
   * - DR-55
     - medium
     - The base's first layout from the RSRP of the lag magnitudes (route-134) stopped after legalization: one cell lay 100.03 um from every spare cluster, over the 100 um reach, since the base gave a cluster only to cells that global placement left outside the reach.
     - The base plan gives a cluster to cells within 2 um of the reach too (``spare_margin``), as the derivative's does with 5 um.
     - spare check after legalization in the flow (route-138: farthest cell 98.32 um, 144 clusters) and the own spare reach check in the release run
   * - DR-56
     - high
     - On route-136 sign-off's electrical check found the scan_en port meeting logic with no buffer between: the spare flop ``spare_x04y02_sdfrbpq_2`` took its scan enable from the port's own net, which the spare tree search offered as the nearest net with room.
     - The spare trees leave out every net that has a port, so spare flops join the reset and scan enable trees behind their buffers (``flow/spares.tcl``). The derivative's route-137 had no spare flop on such a net and does not change.
     - sign-off electrical on route-138 (19 of 19, port_buffers among them) and in the release run
   * - DR-57
     - low
     - The derivative's routed repair left 29 register and scan inputs under 0.16 ns of hold (route-135), more than the 20 for which the hold ECO stage was set, so the flow stopped. Each had 2.7 ns of setup slack or more, and the repair's later rounds were undone because their routing broke rules.
     - The hold ECO takes up to 40 endpoints (HOLD_ECO_MOST), and one delay cell mended each of the 29 (route-137).
     - hold at sign-off on route-137 (+0.156 ns at fast) and in the release run
   * - DR-58
     - medium
     - Sign-off's routing check failed route-137 on one Metal1 spacing marker between a hold ECO cell's net and a register of the transform, which the router had left after routing the ECO's cells. The ECO set each cell by its endpoint's pin in a dense register row.
     - The ECO's cells keep a site free on each side when they are legalized (``set_placement_padding`` in ``flow/hold_eco.tcl``).
     - sign-off routing on route-140 (6 of 6) and in the release run; the router closed the ECO's 137 nets with no marker on route-139
   * - DR-59
     - medium
     - The trunk reroute's blocked rounds took a taper of 1.81 um on ``clknet_3_4_0__00455_``, within the own check's 2 um allowance, to 2.50 and then 3.14 um on route-139, each beside the track blocked before, so the own clock trunk check would have failed.
     - A tapered piece within TRUNK_ACCESS_UM is only routed again plainly; the blocked rounds are kept for pieces over the allowance (``flow/trunk_reroute.tcl``).
     - ``make clock-trunks`` on route-140 (the net at 1.81 um, PASS) and in the release run
   * - DR-60
     - low
     - The report's magnitude pipeline took the base's layout check count to 53.5%, over the plan's ceiling of 53%, and CI failed. The derivative counts 61.99% against its 62%.
     - The outline is the chip top's slot and stays; the base's ceiling is 54% (``flow/plans/base.plan``). Both counts stand in the README's open items.
     - ``make check-layout`` in CI, for the base and the derivative
   * - DR-61
     - high
     - The release run's rebuild of the derivative (route-141) stopped in the clock tree stage: the tree builder branched clk_ring at the pin into two first-level buffers, and the clk_ring padding, which pads the longest hop of the trunk ahead of its first branch, found no such hop. Route-137 to route-140 had kept an older placement, so no run before the release had built the derivative from the committed flow.
     - The first pad takes every load of the port's net, by the pin, when the net branches at once (``flow/post_cts.tcl``).
     - route-142 (nine pads, clk_ring 1.457 ns against clk_core 1.449 ns at slow before routing) and the release run, which rebuilds both layouts from a clean checkout
   * - FR-1
     - high
     - On a loaded carrier (data at the NRS's energy, no noise) the metric ``|S|^2`` locked on the NRS comb's alias about 43 samples from the cell (PCI 65 at +25 found at -19), in about one float search in seven. ``|S|^2 - 16 L``, which finds such a cell, decides by the noise in L on a carrier without data: at 11 dB per element, 67 of 600 float searches missed by more than 4 samples.
     - The search keeps the largest ``A = |S|^2`` and the largest ``B = |S|^2 - 16 L``, and takes B's offset only when the window of the largest A holds data in the elements that the NRS leaves free (``F > 4 L``), else A's (specification, Wake and window search).
     - model sweeps in ``tests/model/test_search_metric.py`` (no data in noise, loaded with and without noise, bit-exact and float); cases ``search_loaded`` and ``search_noise`` (``make bench-cases``); measurement and scheduler unit tests
   * - FR-2
     - high
     - A neighbour's RSRP was the power of everything on its four elements, so a neighbour on the serving cell's subcarriers at -6 dB reported the serving cell's RSRP. Cross products of the four estimates of a slot pair elements 3 to 9 subcarriers apart, which a neighbour's delay turns against each other: at 6 samples it read 10 dB low, and 0 from 7 samples. The product of each element's estimates in the subframe's two slots alone (lag 0) does not turn, but for a neighbour on the serving cell's elements it also carries the serving cell's power times 40 terms a frame, whose sum is fixed for a PCI pair because the NRS repeats every frame. For PCIs 413 and 197 it is -16, and a neighbour 6 dB below the serving cell read 0. Release 1.7 took the real parts of the products of each element with itself in slots 0.5 to 2 ms apart, which a carrier offset f turns by 2 pi f d: a neighbour on other subcarriers 6 dB below the serving cell read 4.5 dB low at 150 Hz from it and about 0 at 200 Hz, offsets that base stations 0.05 ppm off give between cells.
     - Report word 1 is ``R + ((2 |D1| + |D2| + |D3|) >> 3)``, 0 when below 0, from the magnitudes of the three Doppler lag sums over the report interval, which an offset turns but does not shrink. Each product pairs an element with itself, so no delay within the cyclic prefix turns it. The signed accumulator R holds a lag-0 stand-in, the real sum of a complete subframe's own two slots weighted by the quarters that the history leaves out (specification, Measurement). At 3 and 6 dB below, no pair of one vshift reads 0 up to 200 Hz, and at 6 dB 2 to 8 of 41,832 read more than 3 dB off; from 9 dB below the fixed terms of a same-vshift pair read the neighbour high (median +0.9 dB at 9 dB, +2.6 dB at 12 dB).
     - model sweep of all 41,832 ordered PCI pairs of one vshift at 3 to 12 dB below the serving cell and 0 to 200 Hz apart, one phase and four, the pair 413 and 197 held to 3 dB, PCI 397 150 Hz below 401 and a neighbour on other subcarriers 0 to 9 samples late at 200 Hz either way held to 3 dB in every report, and a lone cell in noise, in ``tests/model/test_rsrp.py``; generated cases ``rsrp_shared`` (PCI 413 with 197 at -6 dB, 20 Hz apart) and ``rsrp_offset`` (PCI 134 with 137 on other subcarriers at -6 dB, 200 Hz apart) on the top testbench, each of five reports held to 3 dB in the same model test; measurement unit test (all eight histories, every lag-0 weight, both saturations of R, lag words at -2^31 and word 1 clamped to 0); delay sweep and a neighbour on the serving cell's subcarriers in ``tests/model/test_search_metric.py``; cases ``rsrp_neighbour`` and ``rsrp_delay`` (``make bench-cases``)
   * - FR-3
     - medium
     - Two held wakes whose counts add past 2^24 moved the frame position by the sum modulo 2^24 (11,776 samples where 8,192 were due), and the search after them ran on the wrong slot.
     - The frame jump keeps its own held sum below 2^24 by dropping 873 x 19200; the phase keeps the sum modulo 2^24.
     - scheduler unit test ``held_sum``; model test of the held sum
   * - FR-4
     - high
     - After 2^23 samples of tracking without a wake, the 24-bit window check against valid_from failed, and tracking stopped for 2^23 samples in every 2^24.
     - A count of samples since valid_from moved sets a flag at 512, after which every window is valid, in both window checks.
     - scheduler unit test ``long_track`` (8,414,571 samples)
   * - FR-5
     - medium
     - A measurement report that waited for queue room took its PCI from the register when it was pushed, so a cell register write in the wait gave a PCI that was never measured.
     - The NRS unit keeps each fill's PCI, and the measurement unit copies them as a boundary begins (288 registers).
     - measurement unit test, a cell register write while that cell's report waits
   * - FR-6
     - medium
     - After a ring reset alone, STATE showed reload done at once, and a CTRL write in the first frame merged with the reload, so the core never stopped tracking.
     - The ring node sends the 39 reset values before any dirty register, and the core clears reload done while it sees ring_ready low.
     - register ring unit test, runs A and B; top testbench ring runs
   * - FR-7
     - low
     - Search report word 2 stopped at 65,535 cycles, which a search with one butterfly or behind a stalled reader exceeds.
     - The count has the field's 32 bits.
     - scheduler unit test ``search_cycles``
   * - FR-8
     - low
     - A REPORT_INTERVAL lowered below the count of complete subframes delayed the next boundary until the 5-bit count wrapped, up to 29 more subframes.
     - The boundary follows when the count reaches REPORT_INTERVAL + 1 or more.
     - scheduler unit test ``report_lower``; model

Closure items
-------------

Run signoff-1 left eight closure items. By number, with the rows above that cover them:

====  ===============================  ==============================================================
item  subject                          outcome
====  ===============================  ==============================================================
1     outline in the limits            die-area goal in ``signoff/mte.limits.toml``; goals group
                                       passes (signoff-3, release-1)
2     clean rebuild                    repeats byte for byte; one routing marker found by
                                       signoff-2 and cleared by the routing ECO; signoff-3 passes
3     fast-corner hold margin          DR-12, DR-15, DR-16; +0.168 ns func, +0.165 ns shift
4     clock skew                       DR-13; register skew 0.420 to 0.148 ns at slow
5     cell growth                      table in ``runs/signoff-3.rst``; hold cells come from the
                                       SRAMs' hold time and the repair margin (DR-15), not from
                                       clock arrival
6     worst paths                      excerpts with their limits in ``runs/signoff-3.rst``
7     layout pictures                  ``doc/layout.png`` and ``doc/units.png`` (DR-17)
8     surviving mutants                three caught by ``stall_wake``, one unreachable and listed
                                       (``runs/survivors-2.rst``)
====  ===============================  ==============================================================

Release 1.1 items
-----------------

Release 1.1 was asked to recover power by clock gating in eight items. By number, with the rows
above that cover them and the record that holds the figures:

====  ===============================  ==============================================================
item  subject                          outcome
====  ===============================  ==============================================================
1     baseline on record               38.24 mW by class, unit and register group from
                                       ``make power-report`` on release 1.0's layout
                                       (``runs/power-1.rst``); the workload and its 12.0% of wake
                                       search are stated there
2     clock gates                      inferred by synthesis from the RTL's enables (DR-18), every
                                       group gated (DR-23); valid enables on four quiet pipelines;
                                       561 gates over 4,726 of 6,347 registers (74.5%), each gate's
                                       registers and duty in ``runs/signoff-5-power.txt``; open in
                                       shift by ``scan_en``, following its enable in capture
                                       (``doc/test.rst``)
3     target of 24 mW                  19.62 mW, 48.7% below release 1.0 (signoff-5, release-3);
                                       quiet enabled registers alone 22.95 to 23.13 mW; clock tree
                                       above the gates 4.85 mW
4     clock tree with gates            gates placed by their connections, registers 26 um from their
                                       gate at the median; tree through the gates, trunk unbroken
                                       (DR-20), SRAM clocks ahead of gated reads (DR-21); register
                                       skew 0.179 ns at slow, a listed miss against 0.148 ns; enable
                                       timing in both modes, worst +1.565 ns setup and +0.228 ns
                                       hold; clk_ring pads ``sg13g2_buf_8`` (DR-22), shift hold
                                       +0.238 ns ring to core and +0.220 ns core to ring
5     every target met                 signoff-5 and release-3 pass in both modes at every corner;
                                       hold +0.192 ns (DR-19); setup +0.901 ns against +1.207 ns,
                                       the transform's multiplier, not a gate path
6     function unchanged               locked bench, RTL proof, equivalence, gate-level simulation,
                                       mutants, scan test and four-state reset pass on the gated
                                       netlist; survivor 107 listed (``runs/survivors-3.rst``)
7     records                          ``runs/power-1.rst``, ``runs/closure-3.rst``,
                                       ``runs/signoff-5.rst``; pictures rebuilt by ``make picture``
                                       with the gates drawn
8     release 1.1                      record signoff-5, release run release-3
                                       (``runs/release-3.rst``), views rebuilt and committed (DR-24);
                                       route-38 passed first as release-2, and route-39 keeps the
                                       worst data slew at 0.6944 ns (DR-25)
====  ===============================  ==============================================================

Release 1.2 items
-----------------

Release 1.2 was asked to recover the area that layout added, in ten items. By number, with the
rows above that cover them and the record that holds the figures:

====  ===============================  ==============================================================
item  subject                          outcome
====  ===============================  ==============================================================
1     baseline on record               ``runs/area-1.rst`` from ``make area-report`` on route-39:
                                       cells and area by class and cause, hold cells by path class,
                                       setup and electrical buffers by stage and what they serve,
                                       ties by what they tie (DR-32)
2     scan order                       chains stitched again by clock leaf after the tree (DR-27);
                                       1586, 1586, 1586, 1587 flops; lockup latches only where the
                                       chain changes clock; scan test and scan definition follow
3     hold cells                       aims 0.14 ns after the tree, 0.16 ns on the global routes
                                       (DR-35) and 0.17 ns routed, SRAM inputs 0.045 ns more
                                       (DR-31); the repairs pick the kit's delay cells where more
                                       than a buffer's delay is needed; 1,833 by stage, before and
                                       after by class in ``runs/signoff-8.rst``
4     setup and electrical buffers     placement keeps none of its own repairs, setup repairs before
                                       routing only size and swap (DR-26); the repair's buffers on
                                       nets that meet every limit taken out again (DR-34), no repair
                                       of limits on the global routes (DR-35): 4,520 against 7,294;
                                       balanced high-fanout trees and earlier SRAM clocks tried and
                                       dropped (``runs/closure-4.rst``, DR-36)
5     ties                             up to eight pins within 40 um to a tie, nets dont_touch
                                       (DR-28)
6     targets                          46,713 cells (at most 47,000); 793,510 um2; 1,833 hold cells;
                                       19.285 mW; register skew 0.141 ns at slow (DR-29, DR-30,
                                       DR-33); route-77's 47,784 cells missed the first
7     every target met                 setup +1.038 ns, hold +0.160 ns in both modes; chains within
                                       5%; IR, current density and trunks by the own checks
8     function unchanged               locked bench, RTL proof, equivalence, gate-level simulation,
                                       mutants, scan test and four-state reset (signoff-8, release-5)
9     records                          ``runs/area-1.rst``, ``runs/closure-4.rst``,
                                       ``runs/closure-5.rst``, ``runs/signoff-8.rst``; pictures
                                       from ``make picture``
10    release 1.2                      record signoff-8, release run release-5, views rebuilt and
                                       committed (DR-37); the first build's records signoff-7 and
                                       release-4 stay
====  ===============================  ==============================================================

Release 1.3 items
-----------------

Release 1.3 was asked for spare cells in the base layers and, on them, ECO 1 as a metal-only
change, in nine items. By number, with the rows above that cover them:

====  ===============================  ==============================================================
item  subject                          outcome
====  ===============================  ==============================================================
1     plan and review                  the specification's section on spare cells and metal-only
                                       changes, reviewed before the scripts (SR-1 to SR-12); the five
                                       cases of the request are answered below
2     spares in the base               132 clusters, every logic cell within 100 um of one (SR-1);
                                       ties shared, dont_touch; 39 closed spare gates with 156 scan
                                       flops (SR-6); spares a class of their own in ``make
                                       cell-growth`` and ``make area-report``, marked in the picture
3     base targets                     route-97 (``runs/closure-6.rst``), route-96 with its tapered
                                       clock trunk net routed again (DR-38), with the sign-off figures
                                       of the runs of record in the README
4     the ECO flow                     ``make eco``: patch, synthesis, changed logic by function,
                                       mapping onto the spare types, nearest spares, edits and
                                       reroute of the touched nets, checks (SR-2, SR-3, SR-5)
5     ECO sign-off                     ``signoff/mte_eco1.toml``: the same limits, the base as frozen
                                       start (base layers, pins, outline, ports), equivalence with the
                                       patched synthesis, RTL proof with the patched RTL, the patched
                                       bench and its mutants; goals of no cell added, removed, moved
                                       or resized and the base's margins
6     tests                            the patched bench's field check in every run and its run
                                       ``search_count``, seen to fail on the base RTL; hand mutants
                                       (SR-7, SR-8, SR-13); CI runs the patched bench at RTL
7     checks that cannot serve         none: sign-off's frozen, equivalence and structure checks
                                       passed on the ECO's layout, with no 'tool:' row;
                                       ``signoff/pending`` is empty since the clock trunk net of
                                       DR-38 was mended
8     records                          ``runs/closure-6.rst`` (route-87 to route-97), ``runs/eco-1.rst``,
                                       the runs of record and the pictures of ``make picture`` and
                                       ``make eco-picture``
9     release 1.3                      records of both configurations in run signoff-11, then the
                                       release run release-6 from a clean checkout with ``build/``
                                       empty: SIGNOFF PASS with the release bars for both, every own
                                       check passing on both layouts (README)
====  ===============================  ==============================================================

The five cases of the request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**A spare flop on a gated leaf counts only while its gate is on.** No spare register hangs behind
a gate of the logic. Each group of four spare registers has a spare gate of its own on the
free-running clk_core tree, and ECO 1 drives that gate's enable with the counter's load enable
(an accepted wake, or word 0 of a search report entering the queue), so the counter sees every
wake and every search end whatever the logic's gates do. The patched bench's runs ``wake_hold``
and ``search_count`` check it.

**Spare flops and gates on the free-running clock cost power.** A free-running spare flop cost
about 10 uW with its share of the tree (route-87, 1.29 mW for 134). The spare registers therefore
sit behind closed spare gates, which draw 1.73 uW each on the workload, and the gates join the
tree only once it is built, because as sinks of the tree builder they deepened the tree by 0.26 ns
and cost 1.3 mW (route-91). Route-96 takes 19.251 mW against the bar of 19.62 mW (SR-6).

**Hold and antennas with no cell added.** Each cluster holds two delay cells and an antenna diode.
The ECO estimates hold on the placed spares before routing and puts spare delay cells where the
estimate is short. ECO 1 needed none: its new paths hold at least 0.2 ns at fast after routing.
Antenna faults on new nets are repaired by the router's jumpers (SR-4). Sign-off's hold and
antenna checks run on the ECO layout.

**A used spare flop must stay testable.** Every spare flop is on a scan chain from the base on,
and the ECO changes only its D pin and its gate's enable, so the chains, their lengths (within
0.06%) and the scan definition stay as in the base. The scan test runs on the ECO layout.

**Unused spares to the structure and equivalence checks.** Combinational spares have tied inputs
and open outputs, and the spare flops reset to 0, load 0 and feed only the scan path. Sign-off's
structure check passed on the base and on the ECO layout with no entry for them, and equivalence
passed with the unused spare flops as registers that no compared point reads.

Release 1.4 items
-----------------

Release 1.4 was asked for a derivative of the engine in a wide outline, carrying ECO 1 in its RTL,
and for one run of the kit's extra design rules, in seven items. By number, with the rows above
that cover them:

====  ===============================  ==============================================================
item  subject                          outcome
====  ===============================  ==============================================================
1     plan and review                  the specification's section on the wide derivative, reviewed
                                       before its first layout (WR-1 to WR-10); the five cases of the
                                       request are answered below
2     one flow, two outlines           ``flow/plans/base.plan`` and ``wide.plan`` feed the floorplan,
                                       pin, region, grid, spare and check steps; release 1.3's base
                                       and ECO 1 rebuild byte for byte (final DEFs a28854b3 and
                                       c208e153 in run signoff-12); changes of shared steps found on
                                       the derivative (DR-39 to DR-44) leave the base as it was
3     derivative targets               route-109 (``runs/closure-7.rst``, run signoff-12) meets every
                                       target of the item, and every own check passes on it; the
                                       trunk check's two faults on route-107 were mended by DR-44
4     sign-off                         ``signoff/mte_wide.toml``: locked limits and the partition's
                                       settings, the patched RTL and bench, the die area and aspect
                                       among its goals, its views in ``views/wide`` held by
                                       ``[[rebuilt]]``; the views are compared with the block timed
                                       flat (DR-43)
5     extra design rules               ``signoff/mte_extra_rules.toml``, ``--only drc`` in a folder of
                                       its own, on the final GDS of both (drc-extra-1 on route-97,
                                       drc-extra-2 on route-104, drc-extra-3 on route-109): 862 rules,
                                       none broken, so nothing to fix; density stays with the chip
                                       top (``runs/drc-extra-1.rst``)
6     records                          ``runs/closure-7.rst`` (route-98 to route-109), the runs of
                                       record and release, the extra-rule runs, and the derivative's
                                       pictures beside release 1.3's; CI places the derivative and
                                       runs its layout check and early sign-off
7     release 1.4                      record of the three configurations (signoff-12 on 105b9d2,
                                       ``runs/signoff.csv`` of 45c511b), then the release run
                                       release-7 from a clean checkout of 45c511b with ``build/``
                                       empty: SIGNOFF PASS with the release bars for the three, every
                                       own check passing on the three layouts (``runs/release-7.rst``)
====  ===============================  ==============================================================

The five cases of the derivative's request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Paths across 1.7 mm.** Every functional port is registered at the boundary, so the long wires
lie between registers with a whole clk_core cycle, and the port budgets see only the wire from
the pin to its register. On route-107 at slow (route-109 differs from it in three clock nets'
wires only, with the same worst setup) the worst paths that cross the die are from the
ring's configuration in the core to the loops (+1.51 ns), from the loop filter to the RF timing
adjust register (+1.95 ns), from ``dsp_sleep_count`` to the wake counter (+1.93 ns within the
4.5 ns budget), from ``dsp_report_ready`` to the output register's load enable (+2.63 ns) and from
the ring node's configuration to the core's held copy (+6.93 ns). The block's worst path stays
inside butterfly 1's multiplier (+0.81 ns), which no long wire crosses once the units gather at a
placement density of 0.74.

**Congestion at 63%.** Global route ended with at most a few tracks over on as many gcell edges
and free tracks beside each, on every run (``runs/closure-7.rst``), and the tightest area stayed
below what detailed routing can fill. The corridor's 60 um and the 530 um of rows between the
columns carry the bus on Metal2 and Metal4, and the bank wires leave the channels' west mouths on
Metal3 and Metal5, so they cross at right angles. The channel mouths and the corner south-west of
bank 3 keep the base's 30% density holds.

**IR drop and current density.** Each net has 18 TopMetal2 straps, fed from both die edges, where
the base has 26. Run signoff-12 reads the functional drop, and the own checks the shift drop and
the grid's current density; their figures are in the README and the integration notes.

**Insertion delay and skew.** The wider, shorter tree takes clk_core to the registers in about the
base's time. The skew came out over 0.15 ns on five of the first seven layouts; a third skew
round that only resizes (DR-41) brought it to 0.136 ns on route-104 and 0.138 ns on route-109.
The trunk rule held on every trunk net but two of route-107's, and on every one of route-109's
once the reroute step looked for low-layer pieces and blocked a tapered track (DR-44).

**Spare reach.** The 140 um grid (109 clusters) and 40 added ones cover every logic cell within 95.9 um at
placement and every cell but the clock tree's own buffers within 100 um on the routed layout
(``make spare-reach``), with 149 clusters and 2,927 spare cells.
