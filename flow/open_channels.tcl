# Rows between the SRAMs opened to cells, their mouths kept thin

# The macro placer soft-blocks each macro's halo and also fills the gaps
# between macros that it takes for narrow: the bank channels, the rows in
# front of the NRS store and the cell state, and the corner north of the
# sample ring. The read registers and the butterflies' add and subtract
# stages belong in those gaps, and the halos stay free because their rows
# are cut (flow/rows.tcl), so every soft blockage goes.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "open channels: $removed soft blockages of the macro placer removed"

# Channel mouths
# Every wire out of a bank channel leaves by its west end, and the wires
# between the east half of the south band and the transform band turn round
# the south-west corner of bank 3. Cells there took the tracks that those
# wires need, so the first mouth_depth of each channel and the corner west
# of bank 3 are held to mouth_density. The read rows in front of the bank
# pins stay out of it, because their regions need every site.
source flow/plan.tcl
lassign [plan::record mouths] mouth_depth mouth_density
set row_height [plan::um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set read_depth [expr {($plan::read_rows + 1) * $row_height}]
set banks [plan::macros $plan::sram_2p_256x32 * 4]
set edges {}
foreach bank $banks {
    set box [$bank getBBox]
    lappend edges [list [plan::um [$box xMin]] [plan::um [$box yMin]] [plan::um [$box yMax]]]
}
set edges [lsort -real -decreasing -index 2 $edges]
set mouths 0
foreach {upper lower} $edges {
    lassign $upper left upper_bottom
    lassign $lower - - lower_top
    set x1 [expr {$left - $plan::halo}]
    set y1 [expr {$lower_top + $plan::halo + $read_depth}]
    set y2 [expr {$upper_bottom - $plan::halo - $read_depth}]
    create_blockage -region [list $x1 $y1 [expr {$left + $mouth_depth}] $y2] -max_density $mouth_density
    incr mouths
}
lassign [lindex $edges end] left bottom
set x1 [expr {$left - $plan::halo - $mouth_depth}]
set y1 [expr {$bottom - $plan::halo - $mouth_depth}]
create_blockage -region [list $x1 $y1 [expr {$left + $mouth_depth}] [expr {$bottom - $plan::halo}]] -max_density $mouth_density
create_blockage -region [list $x1 [expr {$bottom - $plan::halo}] [expr {$left - $plan::halo}] [expr {$bottom + $mouth_depth}]] -max_density $mouth_density
puts "open channels: $mouths channel mouths and the corner of bank 3 held to $mouth_density% density"
