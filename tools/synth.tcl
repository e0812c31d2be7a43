# gatesyn script: flat netlist of mte for the layout flow

set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
file mkdir $out
set_thread_count $threads

# Libraries at the setup corner, SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells for the layout steps
# Scan flops arrive by swap after the floorplan, delay cells with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}

# Registers as written
# Sign-off pairs registers by name with the RTL and checks equivalence
# register by register, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top mte [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff -read_dir build/grade constraints/func.sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/mte.v
