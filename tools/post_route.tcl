# Repair on extracted wires after detailed routing, in the router's own command

# Long read-data wires that detour round the SRAM bands load their drivers
# past the slew and capacitance limits once extracted, and hold margins
# shrink from the global-route estimate. The repair reroutes what it changes.
source flow/modes.tcl
source flow/repair_margins.tcl
source flow/via_resistance.tcl
repair_routed_timing \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN)] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
source flow/repair_margins_off.tcl
source flow/eco_route.tcl
