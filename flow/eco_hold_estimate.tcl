# Hold of an ECO's paths at fast before routing: the edits on the base,
# every net estimated from placement

set corner fast
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach file [list $::env(DATABASE) $::env(ECO_EDITS) constraints/$::env(MODE).sdc] {
    if {![file readable $file]} {
        utl::error FLW 114 "missing input $file"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
source flow/via_resistance.tcl

source flow/eco_edits.tcl
eco_apply_edits [ord::get_db_block] $::env(ECO_EDITS)

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
estimate_parasitics -placement
source flow/eco_points.tcl
