# Floorplan geometry shared by the macro, pin, region and check scripts
#
# The outline, macro places, pin order, regions and grid of a variant come
# from its floorplan description, PLAN_FILE (flow/plans/base.plan when
# unset); the records are listed at the head of base.plan. The constants
# below are the method's, the same for every variant.

namespace eval plan {
    # keep-outs
    variable halo 20.0
    variable channel 150.0
    variable corridor 60.0

    # SRAM read registers: rows in front of the DOUT pins, and the
    # farthest a read flop may stand from its own pin
    variable read_rows 3
    variable read_reach 60.0

    variable sram_1p_512x32 RM_IHPSG13_1P_512x32_c2_bm_bist
    variable sram_1p_256x32 RM_IHPSG13_1P_256x32_c2_bm_bist
    variable sram_1p_64x64 RM_IHPSG13_1P_64x64_c2_bm_bist
    variable sram_2p_256x32 RM_IHPSG13_2P_256x32_c2_bm_bist

    variable file [expr {[info exists ::env(PLAN_FILE)] ? $::env(PLAN_FILE) : "flow/plans/base.plan"}]
    variable records {}
}

# The description's records, each a Tcl list, comments and blank lines left out
proc plan::read_file {} {
    variable file
    variable records
    if {[catch {open $file} channel]} {
        utl::error FLW 21 "cannot read the floorplan description $file"
    }
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[catch {llength $line}] || [lindex $line 0] ni {die core aspect utilization corridor band macro pins pin
                region mouths strap sram_strap place_density spare_margin spare_row_step}} {
            close $channel
            utl::error FLW 22 "$file:$number: cannot read the record '$line'"
        }
        lappend records $line
    }
    close $channel
}
plan::read_file

# every record of one kind, without its first word
proc plan::records {kind} {
    variable records
    set found {}
    foreach record $records {
        if {[lindex $record 0] eq $kind} {
            lappend found [lrange $record 1 end]
        }
    }
    return $found
}

# the one record of a kind
proc plan::record {kind} {
    variable file
    set found [records $kind]
    if {[llength $found] != 1} {
        utl::error FLW 23 "$file: expected one '$kind' record, found [llength $found]"
    }
    lindex $found 0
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

# {bottom top} of each band, from the description, north first
proc plan::bands {} {
    set bands [dict create]
    foreach band [records band] {
        lassign $band name bottom top
        dict set bands $name [list $bottom $top]
    }
    return $bands
}

# x range of the bus corridor
proc plan::corridor_x {} {
    record corridor
}
