# Scan chains stitched by location after the first global placement
#
# Four chains of equal length start and end on clk_core flops near the south
# edge. All clk_ring flops form one stretch of one chain, entered and left
# through lockup latches. The two stages of a synchronizer stay together, in
# order, so that no chain changes domain right after a first stage.

set chain_count 4
set row_bin 20.0

set block [ord::get_db_block]
set db [ord::get_db]
set bin_height [expr {$row_bin * [$block getDbUnitsPerMicron]}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The port that clocks a pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 10 "no clock port found for [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops and their domains
set domain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
        dict set domain $inst [clock_port [$inst findITerm CLK]]
    }
}

# Synchronizer pairs
# A first stage takes its D from the other domain, or from a constant in a
# reset synchronizer, and feeds only the D of the second stage.
set second_of {}
set is_second {}
dict for {inst clock} $domain {
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $next] || [dict get $domain $next] ne $clock} continue
    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    set source_inst [$source getInst]
    set foreign [expr {[dict exists $domain $source_inst] && [dict get $domain $source_inst] ne $clock}]
    set constant [string match *tie* [[$source_inst getMaster] getName]]
    if {$foreign || $constant} {
        dict set second_of $inst $next
        dict set is_second $next 1
    }
}

# Units to order: single flops, or synchronizer pairs at the first stage's place
set units {core {} ring {}}
dict for {inst clock} $domain {
    if {[dict exists $is_second $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lassign [centre $inst] x y
    set kind [expr {$clock eq "clk_ring" ? "ring" : "core"}]
    dict lappend units $kind [list $x $y $members]
}
set core_units [lsort -real -index 0 [dict get $units core]]
set ring_units [dict get $units ring]
set flop_count [dict size $domain]
set ring_count 0
foreach unit $ring_units {
    incr ring_count [llength [lindex $unit 2]]
}

# Serpentine order through a set of units, in bins of a given height from south to north
proc serpentine {units upward bin_height} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set bin [expr {int($y / $bin_height)}]
        set along [expr {$bin % 2 ? -$x : $x}]
        lappend keyed [list $bin $along $unit]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    lmap item [lsort $order -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Columns from west to east with equal flop counts; the column that the
# ring domain lies in takes fewer clk_core flops, so all chains end equal.
set ring_x 0.0
foreach unit $ring_units {
    set ring_x [expr {$ring_x + [lindex $unit 0]}]
}
set ring_x [expr {[llength $ring_units] ? $ring_x / [llength $ring_units] : 0}]
set ring_column [expr {$chain_count - 1}]
set seen 0
foreach unit $core_units {
    if {[lindex $unit 0] >= $ring_x} {
        set ring_column [expr {min($chain_count - 1, $seen * $chain_count / [llength $core_units])}]
        break
    }
    incr seen
}
set columns {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($flop_count * ($chain + 1)) / $chain_count - ($flop_count * $chain) / $chain_count}]
    if {$chain == $ring_column} {
        set target [expr {$target - $ring_count}]
    }
    set taken {}
    set count 0
    while {$count < $target && $start < [llength $core_units]} {
        set unit [lindex $core_units $start]
        lappend taken $unit
        incr count [llength [lindex $unit 2]]
        incr start
    }
    lappend columns $taken
}
if {$start < [llength $core_units]} {
    lset columns end [concat [lindex $columns end] [lrange $core_units $start end]]
}

# Up the west half of each column and down its east half
set chains {}
foreach column $columns {
    set middle [lindex [lindex [lsort -real -index 0 $column] [expr {[llength $column] / 2}]] 0]
    set west {}
    set east {}
    foreach unit $column {
        if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
    }
    lappend chains [concat [serpentine $west 1 $bin_height] [serpentine $east 0 $bin_height]]
}

# Chain heads outside the placement regions
# The scan-in net needs hold delay cells at the fast corner. Chain 0 began
# on a read register among the packed rows in front of an SRAM's pins, where
# the routed repair's delay cells did not route and were put back, so each
# chain starts on the first lone flop of its order that no region holds. It
# moves from its place in the order to the front.
proc outside_regions {unit} {
    set members [lindex $unit 2]
    expr {[llength $members] == 1 && [[lindex $members 0] getGroup] eq "NULL"}
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set head [lsearch -exact [lmap unit $order {outside_regions $unit}] 1]
    if {$head < 0} {
        utl::error FLW 11 "scan chain $chain has no flop outside the placement regions"
    }
    lset chains $chain [concat [lrange $order $head $head] [lreplace $order $head $head]]
}

# The ring stretch goes in where its column passes closest to it
set latches {}
if {[llength $ring_units]} {
    set ring_order [serpentine $ring_units 1 $bin_height]
    lassign [lindex $ring_order 0] ring_first_x ring_first_y
    set column [lindex $chains $ring_column]
    set best 0
    set best_distance inf
    set index 0
    foreach unit $column {
        lassign $unit x y
        set distance [expr {abs($x - $ring_first_x) + abs($y - $ring_first_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    # A clk_core flop must follow the stretch, or its second lockup latch has
    # nothing to clock and the chain ends in the ring domain.
    set best [expr {min($best, [llength $column] - 2)}]
    lset chains $ring_column [concat [lrange $column 0 $best] [list lockup] $ring_order [list lockup] [lrange $column [expr {$best + 1}] end]]
}

# Lockup latch on the launching flop's clock, open while that clock is low
proc lockup_latch {block name after} {
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$after findITerm CLK] getNet]
    set box [$after getBBox]
    foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
    }
    return $latch
}

# Chain wiring: scan_in, SCD to Q along the chain, last Q to scan_out
set lockup_count 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set previous ""
    set length 0
    set pending_latch 0
    foreach unit [lindex $chains $chain] {
        if {$unit eq "lockup"} {
            set pending_latch 1
            continue
        }
        foreach flop [lindex $unit 2] {
            if {$pending_latch} {
                set latch [lockup_latch $block scan_lockup_$lockup_count $previous]
                incr lockup_count
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "[$latch getName]_q"]
                [$latch findITerm Q] connect $net
                puts $report "$chain latch [$latch getName]"
                set pending_latch 0
            }
            [$flop findITerm SCD] connect $net
            set net [[$flop findITerm Q] getNet]
            set previous $flop
            incr length
            puts $report "$chain flop [$flop getName] [dict get $domain $flop]"
        }
    }

    # scan_out is tied low in the RTL, so its tie cell goes
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    $out_port connect $net
    puts "scan stitch: chain $chain holds $length flops"
}
close $report
if {$ring_count && $lockup_count != 2} {
    utl::error FLW 12 "scan stitch: $lockup_count lockup latches where the clk_ring stretch needs 2"
}

# The latches and their ties come after the grid, so they join the supply nets here.
global_connect
puts "scan stitch: $flop_count flops, $ring_count on clk_ring, $lockup_count lockup latches"
