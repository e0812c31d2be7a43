# Picture of a placed or routed layout, without its power grid

set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/place/mte.def"}]
set image [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "build/picture/mte_place.png"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# The grid's vias name generated rules that the technology LEF lacks, so a
# copy of the DEF without vias and special nets is drawn.
set handle [open $def]
set text [read $handle]
close $handle
regsub -all {\nVIAS \d+ ;.*?\nEND VIAS\n} $text "\n" text
regsub -all {\nSPECIALNETS \d+ ;.*?\nEND SPECIALNETS\n} $text "\n" text
file mkdir [file dirname $image]
set copy [file rootname $image].def
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
read_def $copy
file delete $copy

save_image -width 480 $image
puts "picture: $image"
