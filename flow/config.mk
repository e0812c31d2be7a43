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
# The core holds the synthesized cells with scan flops swapped in, 754,218 um2,
# and the SRAMs, 644,484 um2, at 52% utilization, north-south 1.4 times
# east-west (scripts/outline.py). The core stands 10 um inside the die for
# the pins' wiring.
export DIE_AREA = 0 0 1406.40 1965.60
export CORE_AREA = 10.08 11.34 1396.32 1954.26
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
export PLACE_DENSITY = 0.62
# Cells in crowded spots swell until the routes there fill 90% of the tracks
# instead of all of them, since global routing left single tracks over at
# the bank corners.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_DETAIL_PLACE_TCL = flow/sram_read_places.tcl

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
# SRAM inputs need about 0.1 ns of hold margin in this kit. Scan hops between
# registers behind different clock gates lost up to 0.13 ns from the global
# route to the routed layout, which the routed repair could not win back
# among crowded wires, so the repair before routing aims at 0.2 ns.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.2

# Routing
# Extracted wires load the long nets more than the global-route estimate,
# so the repair after global routing keeps 20% below the slew and
# capacitance limits.
export PRE_GLOBAL_ROUTE_TCL = flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/repair_margins_off.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = tools/post_route.tcl

# Repair on extracted wires after detailed routing
# The flow drops the repair margins before this stage, so they are given
# again under names of their own. Hold aims at 0.15 ns as sign-off reads it.
# Sign-off times the fast corner with minimum RC, which read register paths
# near the repair's aim up to 0.031 ns below the repair's nominal extraction
# (route-23, endpoint by endpoint), and paths from the DSP input pins up to
# 0.036 ns below (route-33), so the repair keeps 0.21 ns. The SRAM inputs,
# which lose more, get their own allowance in flow/repair_margins.tcl. The
# repair calls repair_design only on a broken limit, so it times data nets
# against 0.68 ns, 15% under the grade's 0.8 ns, since sign-off's maximum RC
# reads about 13% more slew than the repair's nominal extraction; the slew
# and capacitance margins then apply to the nets that it repairs.
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = 0.21
export ROUTED_LIMIT_MARGIN = 20
export ROUTED_DATA_SLEW = 0.68

# Finishing
# Decap cells break the kit's Metal1 spacing rule M1.b, so fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
