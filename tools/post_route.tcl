# Repair on extracted wires after detailed routing, in the router's own command

# Register skew, mended on the routed wires ahead of the routed repair, in
# CLOCK_SKEW_ROUNDS rounds, each on the wires that the one before routed again
source tools/clock_layers.tcl
for {set ::skew_round 1} {$::skew_round <= $::env(CLOCK_SKEW_ROUNDS)} {incr ::skew_round} {
    source flow/clock_skew_eco.tcl
}

# Long read-data wires that detour round the SRAM bands load their drivers
# past the slew and capacitance limits once extracted, and hold margins
# shrink from the global-route estimate. The repair reroutes what it changes.
source flow/modes.tcl
source flow/repair_margins.tcl
source flow/via_resistance.tcl

# The routed repair calls repair_design only where a limit is broken, so the
# slew margin that it passes on never acts on a net that detailed routing took
# from under the margin to just under the limit: route-38 had one at 0.781 ns
# in the flow's slow extraction and 0.7993 ns at sign-off's maximum RC. The
# repair therefore times data nets against ROUTED_DATA_SLEW, and the grade's
# limits come back before the stage writes its constraints.
foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::env(ROUTED_DATA_SLEW) [current_design]
}
set_mode func
repair_routed_timing \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN)] \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]

# Endpoints that the repair's rounds left under the hold floor take a delay
# cell each, on the repair's wires and margins (flow/hold_eco.tcl)
source flow/hold_eco.tcl
foreach mode {func shift} {
    set_mode $mode
    source build/grade/transition.sdc
}
set_mode func
source flow/repair_margins_off.tcl
source flow/eco_route.tcl
