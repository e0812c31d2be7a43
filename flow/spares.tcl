# Spare cells for metal-only changes, added after global placement

# Clusters stand on a square grid over the core. The pitch is the largest
# multiple of 10 um at which no point of a grid square lies further than
# SPARE_REACH from its nearest grid point (140 um for 100 um). A grid point
# whose cluster does not fit there, in a macro's halo, a placement region or
# a placement blockage, moves to the nearest free rows within half a pitch,
# or is dropped. Cells that are then still out of reach get a cluster of
# their own at the nearest free rows, or inside the report queue's or a bus
# stage's region, as a member of its group, since the fenced stripes of
# those regions are too wide to reach from outside. The read regions are
# left alone: their flops need every site. flow/spares_placed.tcl lists the
# clusters once legal and checks the reach.

source flow/plan.tcl
source flow/sram_reads.tcl

# Hook scripts run inside a proc, so the names that the procs below share
# are made global.
global spare_flop spare_gate flop_bins near_dbu fanout_limit scan_masters site_width row_height core_left cluster_width cluster_height \
    row_spans row_bottoms blocked open_regions footprints clusters cluster_names \
    reset_nets scan_enable_nets

set reach $::env(SPARE_REACH)
set pitch [expr {10.0 * floor($reach * sqrt(2) / 10.0)}]
set fanout_limit 8
set cluster_rows 2
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set spare_flop sg13g2_sdfrbpq_1
set spare_gate sg13g2_slgcp_1
set spare_masters [list $spare_gate $spare_flop $spare_flop $spare_flop $spare_flop sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 \
    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nand2_1 \
    sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_antennanp]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set core_left [$core xMin]

# Pins that a cell ties low: every signal input, and the flop's D alone.
# The clock gate's enable is joined later, to a flop behind it.
proc spare_pins {master} {
    if {[$master getName] eq $::spare_flop} {
        return [list D]
    }
    if {[$master getName] eq $::spare_gate} {
        return {}
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Cluster layout
# Each tie cell stands ahead of the pins that it holds, up to the fanout
# limit, and the sequence is cut into rows of about equal width.
set sequence {}
set loads $fanout_limit
foreach name $spare_masters {
    set master [$db findMaster $name]
    set pins [spare_pins $master]
    if {$loads + [llength $pins] > $fanout_limit} {
        lappend sequence [list [$db findMaster sg13g2_tielo] {}]
        set loads 0
    }
    lappend sequence [list $master $pins]
    incr loads [llength $pins]
}
set total 0
foreach item $sequence {
    incr total [[lindex $item 0] getWidth]
}
set layout {}
set row_widths [lrepeat $cluster_rows 0]
set position 0
foreach item $sequence {
    set width [[lindex $item 0] getWidth]
    set row [expr {min($cluster_rows - 1, int(($position + $width / 2.0) * $cluster_rows / $total))}]
    lappend layout [concat $item $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
    incr position $width
}
set cluster_width [expr {int(ceil([tcl::mathfunc::max {*}$row_widths] / double($site_width))) * $site_width}]
set cluster_height [expr {$cluster_rows * $row_height}]

# Rows by bottom edge, with their spans and orientation
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]

# Keep-outs: macros with their halos, placement blockages, which the
# legalizer refuses fixed cells under even where they only limit density,
# and every placement region
set halo [plan::dbu $plan::halo]
set blocked {}
foreach sram [srams] {
    set box [$sram getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![string match *_read_* [$region getName]]} {
        lappend open_regions $region
    }
}

# Ranges of left edges at which a cluster with its lowest row at bottom
# overlaps none of the boxes
proc free_lefts {bottom boxes} {
    set top [expr {$bottom + $::cluster_height}]
    set ranges {{-1e12 1e12}}
    for {set y $bottom} {$y < $top} {incr y $::row_height} {
        if {![dict exists $::row_spans $y]} {
            return {}
        }
        set fits {}
        foreach span [dict get $::row_spans $y] {
            lassign $span x1 x2
            foreach range $ranges {
                lassign $range low high
                set low [expr {max($low, $x1)}]
                set high [expr {min($high, $x2 - $::cluster_width)}]
                if {$low <= $high} {
                    lappend fits [list $low $high]
                }
            }
        }
        set ranges $fits
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y1 >= $top || $y2 <= $bottom} continue
        set cut {}
        foreach range $ranges {
            lassign $range low high
            if {$low <= $x1 - $::cluster_width} {
                lappend cut [list $low [expr {min($high, $x1 - $::cluster_width)}]]
            }
            if {$high >= $x2} {
                lappend cut [list [expr {max($low, $x2)}] $high]
            }
        }
        set ranges $cut
    }
    return $ranges
}

# The left edge on the site grid nearest to a wanted one within a range
proc snap_left {wanted range} {
    lassign $range low high
    set left [expr {min(max($wanted, $low), $high)}]
    set left [expr {$::core_left + round(($left - $::core_left) / double($::site_width)) * $::site_width}]
    if {$left < $low} {
        incr left $::site_width
    }
    if {$left > $high} {
        incr left -$::site_width
    }
    expr {$left >= $low && $left <= $high ? $left : ""}
}

# Nearest place for a cluster centred at x y within a radius, DBU, on rows
# free of every keep-out and cluster: {distance left bottom} or empty
proc nearest_free {x y radius} {
    set near {}
    foreach box [concat $::blocked $::footprints] {
        if {[lindex $box 1] < $y + $radius + $::cluster_height && [lindex $box 3] > $y - $radius - $::cluster_height} {
            lappend near $box
        }
    }
    set best {}
    foreach bottom $::row_bottoms {
        set dy [expr {$bottom + $::cluster_height / 2.0 - $y}]
        if {abs($dy) > $radius} continue
        foreach range [free_lefts $bottom $near] {
            set left [snap_left [expr {round($x - $::cluster_width / 2.0)}] $range]
            if {$left eq ""} continue
            set distance [expr {hypot($left + $::cluster_width / 2.0 - $x, $dy)}]
            if {$distance <= $radius && (![llength $best] || $distance < [lindex $best 0])} {
                set best [list $distance $left $bottom]
            }
        }
    }
    return $best
}

# The parts of one list of {low high} ranges that lie in another
proc intersect_ranges {ranges others} {
    set both {}
    foreach range $ranges {
        lassign $range low high
        foreach other $others {
            lassign $other other_low other_high
            set x1 [expr {max($low, $other_low)}]
            set x2 [expr {min($high, $other_high)}]
            if {$x1 <= $x2} {
                lappend both [list $x1 $x2]
            }
        }
    }
    return $both
}

# Nearest place inside an open region's stripes, clear of other clusters:
# {distance left bottom region} or empty
proc nearest_in_region {x y radius} {
    set best {}
    foreach region $::open_regions {
        foreach box [$region getBoundaries] {
            for {set bottom [$box yMin]} {$bottom + $::cluster_height <= [$box yMax]} {incr bottom $::row_height} {
                set dy [expr {$bottom + $::cluster_height / 2.0 - $y}]
                if {abs($dy) > $radius} continue
                set ranges [list [list [$box xMin] [expr {[$box xMax] - $::cluster_width}]]]
                # only where the rows stand: a stripe may reach past the
                # end of a row that a macro's halo cuts back
                set ranges [intersect_ranges $ranges [free_lefts $bottom {}]]
                foreach footprint $::footprints {
                    lassign $footprint x1 y1 x2 y2
                    if {$y1 >= $bottom + $::cluster_height || $y2 <= $bottom} continue
                    set cut {}
                    foreach range $ranges {
                        lassign $range low high
                        if {$low <= $x1 - $::cluster_width} {
                            lappend cut [list $low [expr {min($high, $x1 - $::cluster_width)}]]
                        }
                        if {$high >= $x2} {
                            lappend cut [list [expr {max($low, $x2)}] $high]
                        }
                    }
                    set ranges $cut
                }
                foreach range $ranges {
                    set left [snap_left [expr {round($x - $::cluster_width / 2.0)}] $range]
                    if {$left eq ""} continue
                    set distance [expr {hypot($left + $::cluster_width / 2.0 - $x, $dy)}]
                    if {$distance <= $radius && (![llength $best] || $distance < [lindex $best 0])} {
                        set best [list $distance $left $bottom $region]
                    }
                }
            }
        }
    }
    return $best
}

proc add_cluster {name left bottom region} {
    lappend ::clusters [list $name $left $bottom $region]
    lappend ::footprints [list $left $bottom [expr {$left + $::cluster_width}] [expr {$bottom + $::cluster_height}]]
    dict set ::cluster_names $name 1
}

# Grid
lassign [plan::core] left bottom right top
set columns [expr {int(ceil(($right - $left) / $pitch))}]
set grid_rows [expr {int(ceil(($top - $bottom) / $pitch))}]
set first_x [expr {$left + ($right - $left - ($columns - 1) * $pitch) / 2}]
set first_y [expr {$bottom + ($top - $bottom - ($grid_rows - 1) * $pitch) / 2}]
set clusters {}
set footprints {}
set cluster_names {}
set moved 0
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x [plan::dbu [expr {$first_x + $column * $pitch}]]
        set y [plan::dbu [expr {$first_y + $grid_row * $pitch}]]
        set place [nearest_free $x $y [plan::dbu [expr {$pitch / 2}]]]
        if {![llength $place]} {
            incr dropped
            continue
        }
        lassign $place distance cluster_left cluster_bottom
        if {$distance > $row_height} {
            incr moved
        }
        add_cluster [format x%02dy%02d $column $grid_row] $cluster_left $cluster_bottom ""
    }
}
set grid_count [llength $clusters]

# Cells out of reach of the grid
# Cluster centres go into bins of the reach, so that every centre within
# reach of a cell lies in the cell's bin or its eight neighbours. A cell
# counts as covered within the reach less the description's spare margin,
# since legalization still moves it.
set reach_dbu [plan::dbu $reach]
set cover_dbu [plan::dbu [expr {$reach - [plan::record spare_margin]}]]
set bins {}
foreach footprint $footprints {
    lassign $footprint x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    dict lappend bins [list [expr {int(floor($x / $reach_dbu))}] [expr {int(floor($y / $reach_dbu))}]] [list $x $y]
}

# Global placement leaves a few cells in the macros' halos, which the
# legalizer moves out, so those are not counted here.
set uncovered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set in_halo 0
    foreach keepout [lrange $blocked 0 [llength [srams]]-1] {
        lassign $keepout x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set in_halo 1
        }
    }
    if {$in_halo} continue
    set bin_x [expr {int(floor($x / $reach_dbu))}]
    set bin_y [expr {int(floor($y / $reach_dbu))}]
    set covered 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach centre [dict get $bins $key] {
                if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $cover_dbu} {
                    set covered 1
                    break
                }
            }
        }
    }
    if {!$covered} {
        lappend uncovered [list $x $y]
    }
}

# Free rows out of reach
# Cells that come after this step, such as hold cells on the routed layout,
# stand where no cell stood at global placement: on route-114 six hold cells
# on output ports by the east edge lay up to 114.27 um from every cluster,
# although every placed cell had been within reach. So points every
# spare_row_step um along each row (the plan's record; 0 leaves the rows
# out), outside the macros' halos, the placement blockages and the
# placement regions, count as cells here too.
set spare_row_step [plan::dbu [plan::record spare_row_step]]
set row_points 0
foreach bottom [expr {$spare_row_step > 0 ? $row_bottoms : {}}] {
    set y [expr {$bottom + $row_height / 2.0}]
    foreach span [dict get $row_spans $bottom] {
        lassign $span x1 x2
        for {set x [expr {$x1 + $spare_row_step / 4.0}]} {$x < $x2} {set x [expr {$x + $spare_row_step}]} {
            set kept 0
            foreach keepout $blocked {
                lassign $keepout b1 c1 b2 c2
                if {$x > $b1 && $x < $b2 && $y > $c1 && $y < $c2} {
                    set kept 1
                    break
                }
            }
            if {$kept} continue
            set bin_x [expr {int(floor($x / $reach_dbu))}]
            set bin_y [expr {int(floor($y / $reach_dbu))}]
            set covered 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
                    if {![dict exists $bins $key]} continue
                    foreach centre [dict get $bins $key] {
                        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $cover_dbu} {
                            set covered 1
                            break
                        }
                    }
                }
            }
            if {!$covered} {
                lappend uncovered [list $x $y]
                incr row_points
            }
        }
    }
}

# Farthest cell first: a cluster at the nearest free rows or region stripe
set out_of_reach [llength $uncovered]
set distances {}
foreach cell $uncovered {
    set nearest inf
    foreach footprint $footprints {
        lassign $footprint x1 y1 x2 y2
        set dx [expr {($x1 + $x2) / 2.0 - [lindex $cell 0]}]
        set dy [expr {($y1 + $y2) / 2.0 - [lindex $cell 1]}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    lappend distances $nearest
}
set in_regions 0
while {[llength $uncovered]} {
    set far [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
    lassign [lindex $uncovered $far] x y
    set place [nearest_free $x $y $reach_dbu]
    set inside [nearest_in_region $x $y $reach_dbu]
    if {[llength $inside] && (![llength $place] || [lindex $inside 0] < [lindex $place 0])} {
        set place $inside
        incr in_regions
    }
    if {![llength $place]} {
        utl::warn FLW 90 [format "spares: no place within %.0f um of the cell at %.1f %.1f um" \
            $reach [plan::um $x] [plan::um $y]]
        set uncovered [lreplace $uncovered $far $far]
        set distances [lreplace $distances $far $far]
        continue
    }
    lassign $place distance cluster_left cluster_bottom region

    # Named after the nearest grid point, with a letter where that name is taken
    set centre_x [plan::um [expr {$cluster_left + $cluster_width / 2.0}]]
    set centre_y [plan::um [expr {$cluster_bottom + $cluster_height / 2.0}]]
    set column [expr {min($columns - 1, max(0, round(($centre_x - $first_x) / $pitch)))}]
    set grid_row [expr {min($grid_rows - 1, max(0, round(($centre_y - $first_y) / $pitch)))}]
    set name [format x%02dy%02d $column $grid_row]
    foreach letter {b c d e f g h} {
        if {![dict exists $cluster_names $name]} break
        set name [format x%02dy%02d%s $column $grid_row $letter]
    }
    add_cluster $name $cluster_left $cluster_bottom $region

    lassign [lindex $footprints end] x1 y1 x2 y2
    set centre_x [expr {($x1 + $x2) / 2.0}]
    set centre_y [expr {($y1 + $y2) / 2.0}]
    set still {}
    set still_distances {}
    foreach cell $uncovered nearest $distances {
        set nearest [expr {min($nearest, hypot($centre_x - [lindex $cell 0], $centre_y - [lindex $cell 1]))}]
        if {$nearest > $cover_dbu} {
            lappend still $cell
            lappend still_distances $nearest
        }
    }
    set uncovered $still
    set distances $still_distances
}
puts [format "spares: %d clusters on a grid of %d x %d at %.0f um (%d moved, %d dropped)" \
    $grid_count $columns $grid_rows $pitch $moved $dropped]
puts [format "spares: %d more for %d cells and %d free row points out of reach, %d of them in region stripes" \
    [expr {[llength $clusters] - $grid_count}] [expr {$out_of_reach - $row_points}] $row_points $in_regions]

# Nets of the spare flops
# The clock is the free-running clk_core net, which the tree builder takes
# as the net of every ungated clk_core register. Reset and scan enable come
# from the nets that feed the other flops' pins: the net that most
# free-running flops' resets lead back to through buffers, and the scan_en
# port, each with its buffer tree.
set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc spare_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc spare_buffer_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [spare_driver $net]
        if {$driver eq "" || ![spare_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Nets of a buffer tree with room for one more load, each with its loads' places
proc spare_tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set places {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[spare_is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
            lassign [$iterm getAvgXY] ok x y
            lappend places [list $x $y]
        }
        # A port's own net feeds only its buffers, which the port rules ask for
        if {[llength $places] < $::fanout_limit && ![llength [$net getBTerms]]} {
            dict set found $net $places
        }
    }
    return $found
}

# The tree net nearest to a place, which then has one load more
proc spare_tree_net {variable x y} {
    upvar #0 $variable nets
    set best ""
    set best_distance inf
    dict for {net places} $nets {
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 91 "spares: no net of the $variable tree has room for another load"
    }
    set places [dict get $nets $best]
    if {[llength $places] + 1 >= $::fanout_limit} {
        dict unset nets $best
    } else {
        dict lappend nets $best [list $x $y]
    }
    return $best
}

set roots {}
foreach iterm [$clock_net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    dict incr roots [[spare_buffer_root [$reset getNet]] getName]
}
set reset_root [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]]
set reset_nets [spare_tree_nets $reset_root]
set scan_enable_nets [spare_tree_nets [[$block findBTerm scan_en] getNet]]
puts [format "spares: clock %s, reset %s, scan enable %s" [$clock_net getName] [$reset_root getName] \
    [[[$block findBTerm scan_en] getNet] getName]]

# Register groups
# One cluster in each group of up to four neighbouring clusters holds four
# spare flops behind a spare clock gate of their own, and the others leave
# those sites free. The gate stays closed, so that the clocks stand still in
# the base: a free-running spare flop costs about 10 uW with its share of
# the tree (route-87). The gate's enable is the output of the first spare
# flop behind it, which resets to 0 and loads 0. A tie on the enable would
# stop the clock in timing too, and leave every spare register unclocked in
# functional mode. Flops and gate stand in one cluster, because the tree
# builder buffered a gate that fed four clusters' flops with a tree of its
# own, whose flops then came 0.2 ns after the others (route-90). Grid
# clusters group by two columns and two rows, added clusters with the grid
# point they are named after, and a group of more than four clusters is cut
# in order of place. The cluster nearest the group's centre holds the
# registers.
set groups {}
foreach cluster $clusters {
    lassign $cluster name cluster_left cluster_bottom
    scan $name x%2dy%2d column grid_row
    dict lappend groups [format g%02d%02d [expr {$column / 2}] [expr {$grid_row / 2}]] $cluster
}
# Flops of the logic near a cluster. The registers go to the cluster of a
# group with the most flops of the logic within 40 um, so that the tree
# builder takes the spare gate into a sink cluster of the logic's flops:
# standing alone on the grid, the spare gates made the tree 0.26 ns deeper
# and 1.3 mW dearer (route-91).
set flop_bins {}
set near_dbu [plan::dbu 40]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flop_bins [list [expr {$x / $near_dbu}] [expr {$y / $near_dbu}]] [list $x $y]
}
proc spare_flops_near {cluster} {
    upvar #0 flop_bins bins near_dbu near cluster_width width cluster_height height
    set x [expr {[lindex $cluster 1] + $width / 2}]
    set y [expr {[lindex $cluster 2] + $height / 2}]
    set count 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$x / $near + $dx}] [expr {$y / $near + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach place [dict get $bins $key] {
                if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $near} {
                    incr count
                }
            }
        }
    }
    return $count
}
set gate_clusters {}
dict for {key members} $groups {
    set members [lsort -index 2 -integer [lsort -index 1 -integer $members]]
    set part 0
    while {[llength $members]} {
        set chunk [lrange $members 0 3]
        set members [lrange $members 4 end]
        set x 0.0
        set y 0.0
        foreach cluster $chunk {
            set x [expr {$x + [lindex $cluster 1] / double([llength $chunk])}]
            set y [expr {$y + [lindex $cluster 2] / double([llength $chunk])}]
        }
        set holder [lindex [lsort -real -index 0 [lmap cluster $chunk {
            list [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y) - 1e6 * [spare_flops_near $cluster]}] \
                [lindex $cluster 0]
        }]] 0 1]
        set gate_name [expr {$part ? "${key}_$part" : $key}]
        dict set gate_clusters $holder $gate_name
        incr part
    }
}

# The clock net behind a group's gate
proc spare_gate_net {name} {
    set net [[ord::get_db_block] findNet spare_${name}_clock]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] spare_${name}_clock]
    }
    return $net
}

# Cells
# Each cell is FIRM from the start, on free sites, so that the legalizer
# moves the other cells round the cluster. Left movable, a cluster in a
# crowded spot was scattered by up to 80 um.
set spare_flops {}
set tie_nets {}
set area 0
set count 0
foreach cluster $clusters {
    lassign $cluster name cluster_left cluster_bottom region
    set group [expr {$region eq "" ? "" : [lindex [$region getGroups] 0]}]
    set kinds {}
    set tie_net ""
    foreach item $layout {
        lassign $item master pins row offset
        if {[$master getName] in [list $spare_gate $spare_flop] && ![dict exists $gate_clusters $name]} continue
        regsub {_\d+$} [string range [$master getName] 7 end] {} kind
        set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$index + 1}]
        set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
        set y [expr {$cluster_bottom + $row * $row_height}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {$cluster_left + $offset}] $y
        $inst setPlacementStatus FIRM
        if {$group ne ""} {
            $group addInst $inst
        }
        if {$kind eq "tielo"} {
            set tie_net [odb::dbNet_create $block spare_${name}_low_$index]
            [$inst findITerm L_LO] connect $tie_net
            lappend tie_nets $tie_net
        }
        foreach pin $pins {
            [$inst findITerm $pin] connect $tie_net
        }
        # A dont_touch flop or gate would stop the tree builder.
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$master getName] eq $spare_flop} {
            [$inst findITerm CLK] connect [spare_gate_net [dict get $gate_clusters $name]]
            [$inst findITerm RESET_B] connect [spare_tree_net reset_nets $x $y]
            [$inst findITerm SCE] connect [spare_tree_net scan_enable_nets $x $y]
            lappend spare_flops $inst
        } elseif {[$master getName] eq $spare_gate} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect [spare_tree_net scan_enable_nets $x $y]
            [$inst findITerm GCLK] connect [spare_gate_net [dict get $gate_clusters $name]]
        } else {
            $inst setDoNotTouch 1
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
        incr count
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect
puts [format "spares: %d cells in %d clusters of %d rows, %.2f x %.2f um, %.0f um2" $count [llength $clusters] \
    $cluster_rows [plan::um $cluster_width] [plan::um $cluster_height] $area]

# Spare flops into the scan chains
# Each flop goes between two clk_core flops of a chain where it adds the
# least wire, with no chain taking more than its share, so that the chains
# stay equal. A synchronizer's stages, and any flop that feeds the next one's
# D, stay together; the ring stretch and the chain heads stay as they are.
# The chains are stitched again by clock leaf after the tree.
proc spare_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [spare_driver $net]
        if {$driver eq ""} break
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc spare_chain_inputs {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && [[$inst getMaster] getName] in $::scan_masters) ||
                ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                lappend found $inst
            } elseif {$pin eq "A" && [spare_is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set hops {}
set lengths {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set length 0
    set elements {}
    for {set step 0} {$step < 100000} {incr step} {
        set next [spare_chain_inputs $net]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        lappend elements $inst
        if {[[$inst getMaster] getName] in $scan_masters} {
            incr length
        }
        if {$previous ne "" && [[$previous getMaster] getName] in $scan_masters
                && [[$inst getMaster] getName] in $scan_masters
                && [spare_clock_port $previous] eq "clk_core" && [spare_clock_port $inst] eq "clk_core"
                && [[$previous findITerm Q] getNet] ne [[$inst findITerm D] getNet]} {
            lappend hops [list $chain $previous $inst {*}[spare_centre $previous] {*}[spare_centre $inst]]
        }
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $next] > 1 || !$length} {
        utl::error FLW 92 "spares: scan chain $chain forks or holds no flop"
    }
    lappend lengths $length
    lappend chains $elements
}
set all [expr {[tcl::mathop::+ {*}$lengths] + [llength $spare_flops]}]
set room [lmap length $lengths {expr {int(ceil($all / double($chain_count))) - $length}}]

set used {}
set inserted {}
foreach flop $spare_flops {
    lassign [spare_centre $flop] x y
    set best -1
    set best_cost inf
    set index 0
    foreach hop $hops {
        lassign $hop chain from to from_x from_y to_x to_y
        if {[lindex $room $chain] > 0 && ![dict exists $used $index]} {
            set cost [expr {abs($x - $from_x) + abs($y - $from_y) + abs($x - $to_x) + abs($y - $to_y)
                - abs($to_x - $from_x) - abs($to_y - $from_y)}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 93 "spares: no scan hop left for [$flop getName]"
    }
    dict set used $best 1
    lassign [lindex $hops $best] chain from to
    lset room $chain [expr {[lindex $room $chain] - 1}]
    set input [$to findITerm SCD]
    set net [$input getNet]
    $input disconnect
    [$flop findITerm SCD] connect $net
    set q [odb::dbNet_create $block [$flop getName]_q]
    [$flop findITerm Q] connect $q
    $input connect $q
    dict set inserted [$to getName] [list $chain [$flop getName]]
}

# Each gate's enable from the first flop of its cluster
dict for {holder gate_name} $gate_clusters {
    set gate [$block findInst spare_${holder}_slgcp_0]
    set flop [$block findInst spare_${holder}_sdfrbpq_0]
    [$gate findITerm GATE] connect [[$flop findITerm Q] getNet]
}

# The chain order for the scan test and the scan definition, as the
# chains now run
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach inst [lindex $chains $chain] {
        if {[dict exists $inserted [$inst getName]]} {
            puts $file "$chain flop [lindex [dict get $inserted [$inst getName]] 1] clk_core"
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            puts $file "$chain latch [$inst getName]"
        } else {
            puts $file "$chain flop [$inst getName] [spare_clock_port $inst]"
        }
    }
}
close $file
set lengths [lmap length $lengths spare_room $room {expr {int(ceil($all / double($chain_count))) - $spare_room}}]
puts "spares: [llength $spare_flops] spare flops stitched into the chains, now [join $lengths {, }] flops long"
