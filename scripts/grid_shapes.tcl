# Wires and vias of the supply nets, for the current density check

set out $::env(GRID_SHAPES)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set csv [open $out w]
puts $csv "net,kind,layer,bottom,top,cuts,x0,y0,x1,y1"

proc cut_count {via} {
    set count 0
    set layer ""
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr count
            set layer [[$box getTechLayer] getName]
        }
    }
    list $layer $count
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                             [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [cut_count $via] layer cuts
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                puts $csv [join [concat [list $name via $layer $bottom $top $cuts] $corners] ,]
            } else {
                set layer [[$box getTechLayer] getName]
                puts $csv [join [concat [list $name wire $layer $layer $layer 0] $corners] ,]
            }
        }
    }
}
# Supply pins of the cells and SRAMs. An SRAM's pins carry current between
# the Metal5 straps, and a cell's pin joins its supply node to the rail.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry tech_layer rect
            set layer [$tech_layer getName]
            set corners [list [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
                             [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]]
            puts $csv [join [concat [list [$net getName] pin $layer $layer $layer 0] $corners] ,]
        }
    }
}
close $csv
puts "grid shapes: written to $out"
