# Timing model of the final layout at one corner, in functional mode

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Only this corner's libraries are read. With several corners in one
# session, the fast model takes the slow corner's clock-to-output delays.
lassign [dict get $corners $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(FINAL_DIR)/mte.odb
source $platform/setRC.tcl

# Constraints without the boundary's driving cells, then the corner's wires
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $views/mte_$corner.spef

# The model counts source latency into its arcs, and the top sets its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mte_$corner $views/mte_$corner.lib
