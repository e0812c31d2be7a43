# Floorplan geometry shared by the macro, pin and check scripts

namespace eval plan {
    # band heights from the north edge, in um
    variable north_band 150.0
    variable sample_band 290.0

    # keep-outs
    variable halo 20.0
    variable channel 150.0
    variable corridor 60.0

    # routing channel between the banks and the east core edge
    variable bank_setback 20.0

    # SRAM read registers: rows in front of the DOUT pins, and the
    # farthest a read flop may stand from its own pin
    variable read_rows 3
    variable read_reach 60.0

    variable sram_1p_512x32 RM_IHPSG13_1P_512x32_c2_bm_bist
    variable sram_1p_256x32 RM_IHPSG13_1P_256x32_c2_bm_bist
    variable sram_1p_64x64 RM_IHPSG13_1P_64x64_c2_bm_bist
    variable sram_2p_256x32 RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc plan::um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plan::dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# core box {left bottom right top} in um
proc plan::core {} {
    set box [[ord::get_db_block] getCoreArea]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc plan::die {} {
    set box [[ord::get_db_block] getDieArea]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# macro instances of one master whose names match a pattern, by name
proc plan::macros {master pattern {count 0}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {$count && [llength $found] != $count} {
        utl::error FLW 20 "expected $count $master matching $pattern, found [llength $found]"
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# a point moved down and west onto the placement site grid of the core
proc plan::snap {x y} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step_x [um [$site getWidth]]
    set step_y [um [$site getHeight]]
    lassign [core] left bottom
    list [expr {$left + floor(($x - $left) / $step_x + 1e-6) * $step_x}] \
        [expr {$bottom + floor(($y - $bottom) / $step_y + 1e-6) * $step_y}]
}

proc plan::size {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# {bottom top} of each band, from the north edge down; the transform band
# holds two facing pairs of banks with a double halo between the pairs
proc plan::bands {} {
    variable north_band
    variable sample_band
    variable channel
    variable halo
    variable sram_2p_256x32
    lassign [core] left bottom right top
    set sample_top [expr {$top - $north_band}]
    set transform_top [expr {$sample_top - $sample_band}]
    set bank_height [lindex [size [lindex [macros $sram_2p_256x32 *] 0]] 1]
    set transform_bottom [expr {$transform_top - 4 * $bank_height - 2 * $channel - 2 * $halo}]
    dict create north [list $sample_top $top] sample [list $transform_top $sample_top] \
        transform [list $transform_bottom $transform_top] south [list $bottom $transform_bottom]
}

# x range of the bus corridor: just east of the sample ring's halo
proc plan::corridor_x {} {
    variable halo
    variable corridor
    variable sram_1p_512x32
    lassign [core] left
    set width [lindex [size [lindex [macros $sram_1p_512x32 *] 0]] 0]
    set start [expr {$left + $width + $halo}]
    list $start [expr {$start + $corridor}]
}
