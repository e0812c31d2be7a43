# Timing repair on the global routes, without the repair of limits

# The flow's repair of slew, capacitance and fanout on the global routes
# splits nets of seven and eight loads that meet every limit, against the
# wiring still to come: on route-77 it found 39 slew violations at a 20%
# margin and inserted 351 buffers, 315 of them on such nets, 140 in the
# scan_en tree alone. The flow's repair step is therefore skipped
# (SKIP_INCREMENTAL_REPAIR), and this stage runs its timing repair alone,
# both modes at both corners with the repair margins of the stage. Limits
# are repaired once the wires are extracted, after detailed routing, where
# only a broken limit calls that repair (tools/post_route.tcl). Hold aims
# at GRT_HOLD_MARGIN here (flow/config.mk).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
source tools/setup_steps.tcl
repair_setup_in_steps $::env(GRT_SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source flow/repair_margins_off.tcl
