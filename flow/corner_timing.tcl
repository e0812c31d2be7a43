# One corner and one mode of a routed layout, timed on sign-off's parasitics

# Sign-off reads the platform's copy of the cell libraries, whose pin
# capacitances differ slightly from the kit's, so the same copy is read here.
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set corner $::env(CORNER)
if {![dict exists $corner_names $corner]} {
    utl::error FLW 60 "CORNER must be slow or fast, not $corner"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach file [list $::env(DATABASE) $::env(SPEF) constraints/$::env(MODE).sdc] {
    if {![file readable $file]} {
        utl::error FLW 61 "missing input $file"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(DATABASE)

# The wires are read ahead of the constraints, whose port delays count from
# the register nearest the mean clock arrival, and again after them, because
# the timer keeps the reduced wire models from before the port loads were set.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc constraints/$::env(MODE).sdc
read_spef $::env(SPEF)
