# Layout flow settings for mte on IHP SG13G2, read by OpenROAD-flow-scripts

export DESIGN_NAME = mte
export PLATFORM = ihp-sg13g2

# Inputs
# The netlist comes from the project's own synthesis, and the flow starts
# from it as if its synthesis step had run.
export VERILOG_FILES = build/synth/mte.v
export SYNTH_NETLIST_FILES = build/synth/mte.v
export SDC_FILE = constraints/func.sdc

# SRAMs, from the kit since the platform lacks three of the four
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Run
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS = 1

# Floorplan
# The outline, macro places, pin order, placement regions and power grid of
# a variant come from its floorplan description, PLAN_FILE: release 1.3's
# base by default, flow/plans/wide.plan for the wide derivative.
export PLAN_FILE ?= flow/plans/base.plan
export DIE_AREA := $(shell sed -n 's/^die //p' $(PLAN_FILE))
export CORE_AREA := $(shell sed -n 's/^core //p' $(PLAN_FILE))
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = flow/open_channels.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_supply.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PLACE_DENSITY := $(shell sed -n 's/^place_density //p' $(PLAN_FILE))
# Cells in crowded spots swell until the routes there fill 90% of the tracks
# instead of all of them, since global routing left single tracks over at
# the bank corners.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# Timing-driven placement weights the nets by slack and keeps none of its
# own repairs. Route-39 kept the two that it made at overflow 0.29 and 0.17,
# before the cells had spread: 6,172 buffers and inverters (45,886 um2) on
# paths with +1.04 ns or more of worst slack. The placement repair now
# buffers the spread placement for slew, capacitance and fanout alone
# (route-40: 5,190 buffers).
export GPL_KEEP_OVERFLOW = 0
export PRE_DETAIL_PLACE_TCL = flow/detail_place.tcl
# Spare cells for metal-only changes (flow/spares.tcl), added ahead of
# detailed placement and before the clock tree, so that the tree takes the
# spare flops. Every other standard cell lies within SPARE_REACH um of a
# cluster's centre, which flow/spares_placed.tcl checks after legalization.
export SPARE_REACH = 100
export POST_DETAIL_PLACE_TCL = flow/spares_placed.tcl
# Tie cells shared among nearby pins (flow/share_ties.tcl), and the repair's
# buffers that no limit needs taken out (flow/trim_buffers.tcl): those of
# the names that the repair gives its buffers for fanout and load slew,
# where the merged net keeps at least this much setup slack. The same
# trim follows the repair after the clock tree (flow/post_cts.tcl). On
# route-86 the two took out 1,116 and 991 buffers.
export POST_RESIZE_TCL = flow/post_resize.tcl
export TRIM_PATTERNS = fanout* load_slew*
export TRIM_SETUP_SLACK = 0.5

# ---------------------------------------------------------------------------
# Clock tree, repair, routing and finishing

# Clock tree
# The sink clusters keep to the kit's fanout limit of 8, which binds clock
# pins too. No buffer distance is given, because one of 200 um gave clk_core
# a tree of 20 levels and 2.4 ns. The tree builder's own rule is off, because
# the clock trunks get the grade's double-width rule after the tree is built.
# The skew bound is an option of the router's own (tools/tools.mk).
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr none $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# Repair
# SRAM inputs need about 0.1 ns of hold margin in this kit, given them in
# flow/repair_margins.tcl. Release 1.1 aimed this repair at 0.2 ns, because
# scan hops between registers behind different clock gates lost up to
# 0.13 ns from the global route to the routed layout; that aim padded 5,029
# of 5,055 scan hops, whose bare slack is 0.168 ns on average (route-39).
# The chains now follow the clock leaves (flow/scan_restitch.tcl), which
# took the hops between gates from 2,551 to about 620, so this repair aims
# at 0.14 ns and the routed repair below finishes on extracted wires. At
# 0.12 ns a scan hop between two gates that it left at 0.128 ns stayed there
# through the routed repair, and sign-off read 0.130 ns (route-72). At 0.16
# ns the router tapered the clk_ring trunk between two pads to the default
# width along the east edge, against the trunk rule (route-74, route-76);
# route-77 at 0.14 ns keeps every trunk at the rule's width.
export SETUP_SLACK_MARGIN = 0.05
# The wide derivative's repairs after the tree and on the global routes aim
# at 0.9 ns of setup, so that its +0.80 ns target does not hang on where the
# placer puts the multipliers: at 0.05 ns sign-off read +0.832 ns on route-99
# and +1.066 ns on route-101, and at 0.9 ns +1.132 ns on route-102, for 0.52
# mW. With the repaired RTL, 0.9 ns gave +1.109 ns and 20.40 mW (route-113)
# and 0.5 ns +1.074 ns and 19.20 mW (route-115), so the aim is 0.5 ns. The
# floorplan's repair keeps 0.05 ns, as those runs had it. On the global
# routes the derivative aims at 1.0 ns: route-123 left them at +0.93 ns with
# an aim of 0.5 ns, the routed repair read +0.888 ns and sign-off +0.745 ns
# on the transform multiplier.
export TREE_SETUP_MARGIN = $(if $(filter wide,$(FLOW_VARIANT)),0.5,0.05)
export GRT_SETUP_MARGIN = $(if $(filter wide,$(FLOW_VARIANT)),1.0,$(TREE_SETUP_MARGIN))
export HOLD_SLACK_MARGIN = 0.14

# Routing
# Extracted wires load the long nets more than the global-route estimate,
# so the repairs of limits keep 20% below the slew and capacitance limits.
# The flow's repair of limits on the global routes is skipped, and only its
# timing repair runs there (flow/grt_repair.tcl): that repair of limits
# split 315 nets of seven and eight loads on route-77, which no limit asked
# for. Hold aims at 0.16 ns on the global routes, between the 0.14 ns after
# the tree and the routed repair's 0.17 ns: with 0.14 ns there the routed
# repair was left with endpoints that it could not mend, because the cells
# round them were put back with their wires when their routing broke a rule
# (route-82: 0.1492 ns at sign-off, route-83: 0.112 ns), and with 0.17 ns
# route-84 ended the same way with 258 more cells.
export PRE_GLOBAL_ROUTE_TCL = flow/route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl
export GRT_HOLD_MARGIN = 0.16
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = tools/post_route.tcl
# Window of clk_core arrivals into which the routed clock leaves are sized
# (flow/clock_skew_eco.tcl), the spread that it aims at where late leaves
# cannot be mended, the corners at which it holds, and the most slew at a
# clock pin there. The target of register skew is at slow. At fast, the
# flow's early arrivals on minimum RC read the registers within 0.123 ns
# where sign-off read 0.162 ns (route-55), so that corner is not balanced
# here. Sign-off read 0.013 ns more at slow than the ECO's last reading
# (route-71: 0.151 against 0.164 ns), so it aims at 0.12 ns. Sign-off holds
# clock pins to 150 ps at typical, which was 0.264 ns at slow where it read
# 0.169 ns at typical (route-53). With the spare cells, sign-off read 0.167
# ns where the ECO's last pass read 0.130 ns (route-95), so the span where
# late leaves stay is 0.11 ns (route-96: 0.143 ns at sign-off).
export CLOCK_SKEW_WINDOW = 0.11
export CLOCK_SKEW_SPAN = 0.11
export CLOCK_SKEW_CORNERS = slow
export CLOCK_SKEW_SLEW = 0.21
# Rounds of the ECO, and the rounds in which an early leaf may take a buffer
# ahead of it. Such a buffer's wires are first estimated, and on the wide
# derivative (route-102) the registers behind them came out up to 0.06 ns
# later once routed, the latest of the block: sign-off read 0.166 ns where
# the ECO's last pass read 0.110 ns. A third round on the routed wires
# therefore only resizes. The base ran two rounds until its second round too
# left such buffers: sign-off read 0.157 ns where that round read 0.115 ns
# (route-128), and with the third round 0.136 ns (route-133).
export CLOCK_SKEW_ROUNDS = 3
export CLOCK_SKEW_INSERT_ROUNDS = 2

# Repair on extracted wires after detailed routing
# The flow drops the repair margins before this stage, so they are given
# again under names of their own. Hold aims at 0.17 ns: sign-off times the
# fast corner with minimum RC, one corner a session, which read register
# paths up to 0.011 ns below the repair's aim of 0.165 ns (route-44: 0.1554
# ns on u_nrs.pending_pci) and shift paths between the clocks 0.015 ns below
# it (route-66: 0.1499 ns), and the SRAM inputs, which lose more, get their
# own allowance in flow/repair_margins.tcl. Release 1.1 kept 0.21 ns for read register and
# DSP input paths (route-23, route-33), which padded every scan hop. The
# repair calls repair_design only on a broken limit, so it times data nets
# against 0.68 ns, 15% under the grade's 0.8 ns, since sign-off's maximum RC
# reads about 13% more slew than the repair's nominal extraction; the slew
# and capacitance margins then apply to the nets that it repairs. On the base
# with the repaired RTL, sign-off read a scan hop from a spare register into
# the multiplier's gated leaf at 0.1436 ns, 0.026 ns below the repair's aim
# (route-112), so the base aims at 0.19 ns (route-114: 0.1729 ns). The
# derivative aims there too: at 0.17 ns sign-off read 0.1447 ns on a shift
# hop into the ring node's synchronizer (route-129). The derivative's repair
# also aims at 0.9 ns of setup: route-129 left the global routes at +0.99 ns,
# the routed wires read +0.673 ns and sign-off +0.519 ns on the transform
# multiplier, and a global-route aim of 1.4 ns left the routed wires lower
# still (+0.594 ns, route-130). With 0.9 ns here, route-132 read +0.831 ns.
export ROUTED_SETUP_MARGIN = $(if $(filter wide,$(FLOW_VARIANT)),0.9,0.05)
export ROUTED_HOLD_MARGIN = 0.19
export ROUTED_LIMIT_MARGIN = 20
export ROUTED_DATA_SLEW = 0.68

# Hold ECO after the routed repair (flow/hold_eco.tcl): register and macro
# inputs that the repair left under HOLD_ECO_FLOOR ns take one delay cell,
# the smallest of HOLD_ECO_CELLS that reaches the repair's aim. Sign-off read
# 0.0045 ns more than the repair's last reading on the scan hop that the
# repair left at 0.127 ns (route-115 with spare gates off the SRAM clocks),
# and 0.026 ns less on a hop that the base's repair held at its aim
# (route-112), so the floor stands 0.01 ns above the target of 0.15 ns.
# More than HOLD_ECO_MOST such endpoints stop the flow. With RSRP from the
# lag magnitudes the derivative's repair left 29 (route-135), register and
# scan inputs with 2.7 ns of setup slack or more (all but one over 7 ns),
# and one delay cell mended each (route-137), so the stage takes up to 40.
export HOLD_ECO_FLOOR = 0.16
export HOLD_ECO_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export HOLD_ECO_MOST = 40

# Clock trunk nets that the router tapered along their way, beyond pin access,
# are routed again after the routed repair (flow/trunk_reroute.tcl). The own
# clock trunk check allows 2 um of pin access a piece; the stage acts on
# pieces over 1.5 um of drawn shape, so a piece near the allowance is routed
# again too, for up to three rounds.
export TRUNK_TAPER_UM = 1.5
export TRUNK_REROUTE_ROUNDS = 3
export TRUNK_ACCESS_UM = 2.0

# Finishing
# Decap cells break the kit's Metal1 spacing rule M1.b, so fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
