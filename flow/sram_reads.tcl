# SRAM read registers, found from each macro's DOUT pins

# The flop whose D a DOUT net reaches, through any buffers and inverters
# that placement or repair put on the wire
proc sram_read_flop {net} {
    for {set depth 0} {$depth < 10} {incr depth} {
        set next ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                return $inst
            }
            foreach output {X Y} {
                set iterm [$inst findITerm $output]
                if {[[$load getMTerm] getName] eq "A" && $iterm ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
        }
        if {$next eq ""} break
        set net $next
    }
    return ""
}

# DOUT pin and read flop pairs of one SRAM, as a flat list
proc sram_reads {sram} {
    set pairs {}
    foreach iterm [$sram getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set flop [sram_read_flop $net]
        if {$flop ne ""} {
            lappend pairs $iterm $flop
        }
    }
    return $pairs
}

# SRAM clock pins, BIST clocks left out
proc sram_clock_pins {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

# Bottom edges of rows in front of an SRAM's pins, counted from the halo
# outwards: by default the read rows, the row nearest the macro first
proc sram_read_rows {sram {first 0} {count 0}} {
    if {!$count} {
        set count $plan::read_rows
    }
    set block [ord::get_db_block]
    set row_height [plan::um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set core_left [lindex [plan::core] 0]
    set box [$sram getBBox]
    set bottom [plan::um [$box yMin]]
    set top [plan::um [$box yMax]]
    set pin [lindex [sram_reads $sram] 0]
    lassign [pin_xy $pin] x pin_y
    set pin_y [plan::um $pin_y]
    set rows {}
    if {abs($pin_y - $bottom) < abs($pin_y - $top)} {
        set y [lindex [plan::snap $core_left [expr {$bottom - $plan::halo + 1e-3}]] 1]
        for {set row $first} {$row < $first + $count} {incr row} {
            lappend rows [expr {$y - ($row + 1) * $row_height}]
        }
    } else {
        set y [lindex [plan::snap $core_left [expr {$top + $plan::halo + $row_height - 1e-3}]] 1]
        for {set row $first} {$row < $first + $count} {incr row} {
            lappend rows [expr {$y + $row * $row_height}]
        }
    }
    return $rows
}
