# SRAM placement in east-west bands, pins facing their logic

source flow/plan.tcl

# R0 puts an SRAM's pin edge to the south, MX to the north.
proc place_sram {inst x y orientation} {
    lassign [plan::snap $x $y] x y
    set x [format %.3f $x]
    set y [format %.3f $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

lassign [plan::core] left bottom right top
set bands [plan::bands]

# North band: cell state on the north edge, east side
set cell_state [plan::macros $plan::sram_1p_64x64 * 1]
lassign [plan::size $cell_state] width height
place_sram $cell_state [expr {$right - $width}] [expr {$top - $height}] R0

# Sample band: sample ring on the west edge, NRS store on the east edge
set sample_top [lindex [dict get $bands sample] 1]
set sample_ring [plan::macros $plan::sram_1p_512x32 *smp* 1]
lassign [plan::size $sample_ring] width height
place_sram $sample_ring $left [expr {$sample_top - $height}] R0

set nrs_store [plan::macros $plan::sram_1p_256x32 * 1]
lassign [plan::size $nrs_store] width height
place_sram $nrs_store [expr {$right - $width}] [expr {$sample_top - $height}] R0

# Transform band: two facing pairs near the east edge
# The banks stand back from the edge, so that wires running north and south
# on the east side, such as those of the report port, pass beside them. Flush
# with the edge they had only the die margin and overflowed it.
set banks [plan::macros $plan::sram_2p_256x32 * 4]
lassign [plan::size [lindex $banks 0]] width height
set x [expr {$right - $width - $plan::bank_setback}]
set y [lindex [dict get $bands transform] 1]
foreach {upper lower} $banks {
    set y [expr {$y - $height}]
    place_sram $upper $x $y R0
    set y [expr {$y - $plan::channel - $height}]
    place_sram $lower $x $y MX
    set y [expr {$y - 2 * $plan::halo}]
}

# South band: channel estimates on the south edge, west side
set channel_estimates [plan::macros $plan::sram_1p_512x32 *meas* 1]
place_sram $channel_estimates $left $bottom MX
