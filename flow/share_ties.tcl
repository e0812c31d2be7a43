# Tie cells shared among nearby pins, after the placement repair
#
# The floorplan gives every tied pin a tie cell of its own, and the placement
# repair merges only ties that stand close, so that route-39 kept 1,974 ties,
# about 1,700 of them on SRAM pins: the BIST and mask inputs along each
# macro's bottom edge. Here the tied input pins of each polarity are grouped
# by place: from the southmost pin not yet grouped, the nearest pins within
# tie_span um (Manhattan) join it, up to tie_loads pins, and each group
# takes one tie cell, set at the group's centre for the detailed placement
# to legalize. The kit's fanout limit of 8 binds tie cells too.
# Groups within 40 um left 699 ties on route-44, and within 60 um 570 on
# route-60; at least 491 are needed for groups of eight. 40 um stands: the
# placement with 60 um gave a clock tree 0.25 ns deeper, and route-68 took
# 19.98 mW against 19.52 mW for route-70 with 40 um. A tie that drives a
# port, or is dont_touch, keeps its loads. The router's
# tree builder splits ties again by a wire rule of its own (1,338 ties added
# on route-41), so the shared tie nets are dont_touch; the sign-off limits of
# fanout, capacitance and slew still hold them.
# No two pins of a group stand within tie_pin_gap um of each other: an SRAM's
# tied pins stand 0.51 um apart along its edge, and where neighbours shared
# a tie the router joined them by Metal2 jumpers across the pins' ends,
# whose via enclosures, 0.01 um apart in height, left notches that sign-off
# marks under M2.b (Metal2 space 0.21 um) at A_DIN[5], A_BIST_DIN[5] and
# B_BIST_DIN[5] of transform bank 3 on route-115. A pin that is too near
# the group is left for a later group.

set tie_loads 8
set tie_span 40.0
set tie_pin_gap 0.75

proc tie_compare {loads a b} {
    set ya [lindex $loads $a 2]
    set yb [lindex $loads $b 2]
    if {$ya != $yb} {
        return [expr {$ya < $yb ? -1 : 1}]
    }
    expr {[lindex $loads $a 1] < [lindex $loads $b 1] ? -1 : ([lindex $loads $a 1] > [lindex $loads $b 1])}
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set span [expr {$tie_span * $micron}]
set gap [expr {$tie_pin_gap * $micron}]
set share_total_before 0
set share_total_after 0

foreach {master_name port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set master [$db findMaster $master_name]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [$inst isDoNotTouch] || [$net isDoNotTouch]} continue
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend loads [list $iterm $x $y $inst]
        }
    }
    set before [llength $ties]

    # Groups: from the southmost free pin, up to tie_loads pins within
    # tie_span um of it (Manhattan), nearest first
    set cells {}
    set index 0
    foreach load $loads {
        lassign $load iterm x y
        dict lappend cells "[expr {int(floor($x / $span))}] [expr {int(floor($y / $span))}]" $index
        incr index
    }
    set free {}
    foreach i [lsort -integer -command [list tie_compare $loads] [lsearch -all $loads *]] {
        dict set free $i 1
    }
    set groups {}
    foreach seed [dict keys $free] {
        if {![dict exists $free $seed]} continue
        lassign [lindex $loads $seed] iterm seed_x seed_y
        set cell_x [expr {int(floor($seed_x / $span))}]
        set cell_y [expr {int(floor($seed_y / $span))}]
        set near {}
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set key "[expr {$cell_x + $dx}] [expr {$cell_y + $dy}]"
                if {![dict exists $cells $key]} continue
                foreach i [dict get $cells $key] {
                    if {![dict exists $free $i]} continue
                    lassign [lindex $loads $i] iterm x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $span} {
                        lappend near [list $distance $i]
                    }
                }
            }
        }
        set group {}
        foreach item [lsort -real -index 0 $near] {
            if {[llength $group] >= $tie_loads} break
            set i [lindex $item 1]
            lassign [lindex $loads $i] iterm x y
            set apart 1
            foreach member $group {
                if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) < $gap} {
                    set apart 0
                    break
                }
            }
            if {!$apart} continue
            dict unset free $i
            lappend group [lindex $loads $i]
        }
        lappend groups $group
    }

    # Every load leaves its old tie, then each group takes the nearest tie
    # among those that served it and serve no group yet, or a new one
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    set used {}
    set created 0
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set centre_x [expr {round($sum_x / [llength $group])}]
        set centre_y [expr {round($sum_y / [llength $group])}]
        set chosen ""
        set best inf
        foreach load $group {
            set tie [lindex $load 3]
            if {[dict exists $used [$tie getName]]} continue
            lassign [$tie getLocation] tie_x tie_y
            set distance [expr {abs($tie_x - $centre_x) + abs($tie_y - $centre_y)}]
            if {$distance < $best} {
                set chosen $tie
                set best $distance
            }
        }
        if {$chosen eq ""} {
            set chosen [odb::dbInst_create $block $master "tie_share_${master_name}_$created"]
            set net [odb::dbNet_create $block "tie_share_${master_name}_${created}_net"]
            [$chosen findITerm $port] connect $net
            incr created
        }
        dict set used [$chosen getName] 1
        set net [[$chosen findITerm $port] getNet]
        foreach load $group {
            [lindex $load 0] connect $net
        }
        $net setDoNotTouch 1
        $chosen setLocation $centre_x $centre_y
        $chosen setPlacementStatus PLACED
    }

    # Ties left without loads go
    set removed 0
    foreach tie $ties {
        if {[dict exists $used [$tie getName]]} continue
        set net [[$tie findITerm $port] getNet]
        odb::dbInst_destroy $tie
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    set after [expr {$before - $removed + $created}]
    incr share_total_before $before
    incr share_total_after $after
    puts [format "tie sharing: %s %d ties for %d pins before, %d after (%d new), groups of up to %d pins within %.0f um" \
        $master_name $before [llength $loads] $after $created $tie_loads $tie_span]
}
global_connect
puts "tie sharing: $share_total_before ties before, $share_total_after after"
