# Abstract, parasitics and constraints of the final layout for the chip top

set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# Libraries of both corners, as the flow timed the layout
define_corners slow fast
dict for {corner suffixes} $corners {
    lassign $suffixes cells macros
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
    foreach sram $srams {
        lappend files $kit/sg13g2_sram/lib/${sram}_$macros.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    set ::env([string toupper $corner]_LIB_FILES) $files
}
read_db $::env(FINAL_DIR)/mte.odb
source $platform/setRC.tcl
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
source flow/via_resistance.tcl

# Abstract
write_abstract_lef -bloat_occupied_layers $views/mte.lef

# Parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mte_typ.spef

# The kit's rules hold one nominal model. Sign-off times the slow corner with
# maximum and the fast one with minimum RC, which for this kit are the nominal
# capacitance times 1.12 and 0.88, so the two corners' files carry those
# factors in their capacitance unit.
set nominal [open $views/mte_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub {\n\*C_UNIT 1 ([PF]F)\n} $text "\n*C_UNIT $factor \\1\n" scaled]} {
        error "no capacitance unit of 1 in $views/mte_typ.spef"
    }
    set handle [open $views/mte_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $views/mte_$corner.spef
}
unset text scaled

# Constraints of both modes, each written out whole
source flow/modes.tcl
foreach mode {func shift} {
    write_sdc -mode $mode $views/mte_$mode.sdc
}
