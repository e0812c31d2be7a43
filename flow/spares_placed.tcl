# Spare cells after detailed placement: listed and checked for reach

# The spares are FIRM from their insertion on (flow/spares.tcl), so neither
# this legalization nor the later ones move them. The list goes to the
# reports as spares.txt:
# each cluster's centre (the middle of its cells' bounding box) and its
# cells with their masters and places. Every other standard cell must lie
# within SPARE_REACH of a cluster's centre, centre to centre.
#
# With DATABASE set, the script reads that layout and checks it alone.

if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {$::env(SPARE_REACH) * $micron}]

# Clusters by name, from spare_<cluster>_<cell>
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
        if {[$inst getPlacementStatus] ne "FIRM"} {
            utl::error FLW 96 "spares: [$inst getName] is not FIRM"
        }
    }
}
if {![dict size $members]} {
    utl::error FLW 94 "spares: no spare cell in the layout"
}

set centres {}
set widest 0.0
set tallest 0.0
set area 0.0
dict for {cluster insts} $members {
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
    dict set centres $cluster [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    set widest [expr {max($widest, ($x2 - $x1) / $micron)}]
    set tallest [expr {max($tallest, ($y2 - $y1) / $micron)}]
}

# Reach of every other standard cell
# Centres go into bins of the reach, so that every centre within reach of a
# cell lies in the cell's bin or its eight neighbours.
set bins {}
dict for {cluster centre} $centres {
    lassign $centre x y
    dict lappend bins [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $centre
}
# Buffers and inverters of a built clock tree are left out: a metal-only
# change does not rebuild the tree, and the clusters hold no clock buffer.
# Clock gates are logic of the design and stay in.
proc clock_tree_cell {inst} {
    if {[$inst findITerm GATE] ne "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set checked 0
set beyond {}
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match spare_* [$inst getName]] || [clock_tree_cell $inst]} continue
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bin_x [expr {int(floor($x / $reach))}]
    set bin_y [expr {int(floor($y / $reach))}]
    set nearest inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach centre [dict get $bins $key] {
                set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
        }
    }
    if {$nearest > $reach} {
        dict for {cluster centre} $centres {
            set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
        lappend beyond [list [expr {$nearest / $micron}] [$inst getName]]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set worst [expr {$worst / $micron}]

# List for later scripts
if {![info exists ::env(DATABASE)]} {
    set file [open $::env(REPORTS_DIR)/spares.txt w]
    puts $file "# Spare cells after detailed placement, written by flow/spares_placed.tcl"
    puts $file "# coverage: reach in um, worst distance in um, the cell at that distance"
    puts $file "# cluster: name, centre x and y in um, cells; cell: cluster, instance, master, centre x and y in um"
    puts $file [format "coverage %g %.2f %s" $::env(SPARE_REACH) $worst $worst_cell]
    dict for {cluster insts} $members {
        lassign [dict get $centres $cluster] x y
        puts $file [format "cluster %s %.2f %.2f %d" $cluster [expr {$x / $micron}] [expr {$y / $micron}] \
            [llength $insts]]
        foreach inst $insts {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
            puts $file [format "cell %s %s %s %.2f %.2f" $cluster [$inst getName] [[$inst getMaster] getName] $x $y]
        }
    }
    close $file
}

puts [format "spares: %d cells of %.0f um2 in %d clusters, each within %.2f x %.2f um" \
    [llength [concat {*}[dict values $members]]] $area [dict size $members] $widest $tallest]
puts [format "spares: %d cells checked, the farthest %.2f um from a cluster centre (%s), reach %g um" \
    $checked $worst $worst_cell $::env(SPARE_REACH)]
if {[llength $beyond]} {
    set farthest {}
    foreach item [lrange [lsort -real -decreasing -index 0 $beyond] 0 4] {
        lappend farthest [format "%s at %.1f um" [lindex $item 1] [lindex $item 0]]
    }
    utl::error FLW 95 [format "spares: %d cells lie more than %g um from every spare cluster, such as %s" \
        [llength $beyond] $::env(SPARE_REACH) [join $farthest ", "]]
}
