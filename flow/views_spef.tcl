# Parasitics of the final layout for the chip top, extracted from its DEF

set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Layout, with the libraries that the flow placed it with
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
read_lef $::env(TECH_LEF)
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$sram.lef
}
read_def $::env(FINAL_DIR)/mte.def
source flow/via_resistance.tcl

# Nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/mte_typ.spef

# The writer stamps the time of day into *DATE. It is cleared so that two
# builds of one layout give the same files and manifest.
set handle [open $views/mte_typ.spef]
set text [read $handle]
close $handle
if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"\"\n" text]} {
    error "no *DATE line in $views/mte_typ.spef"
}
set handle [open $views/mte_typ.spef w]
puts -nonewline $handle $text
close $handle

# Slow and fast corners
# The kit's rules hold one nominal model. Sign-off times the slow corner with
# maximum and the fast one with minimum RC, which for this kit are the nominal
# capacitance times 1.12 and 0.88, so the two corners' files carry those
# factors in their capacitance unit.
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub {\n\*C_UNIT 1 ([PF]F)\n} $text "\n*C_UNIT $factor \\1\n" scaled]} {
        error "no capacitance unit of 1 in $views/mte_typ.spef"
    }
    set handle [open $views/mte_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
