# Scan chains stitched again by clock leaf, once the clock tree is built
#
# The chains of the placement (flow/scan_stitch.tcl) follow the flops'
# places. A shift hop's hold slack is the launching flop's clock-to-output
# and wire against the capturing flop's hold time, less the skew between
# their clock pins, and hops between leaves of different clock gates carry
# the most skew. Here the clk_core flops are ordered anew: flops on one leaf
# net follow each other, leaves behind one clock gate follow each other, and
# each step goes to the nearest leaf not yet taken, so that few hops cross a
# leaf or a gate and those are short. Runs of flops in which one feeds the
# next one's D (synchronizer stages among them) stay together and in order.
# The clk_ring stretch with its two lockup latches stays as stitched, after
# the same clk_core flop as before, and each chain keeps its head outside
# the placement regions. Chains are cut to equal lengths again. The order is
# written to the reports as scan_chains.txt, which the scan test and the
# scan definition read.

set restitch_gate_step 100.0

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc restitch_is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Chain input pin of a chain element: SCD of a flop, D of a lockup latch
proc restitch_input {inst} {
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm D]
    }
    return $pin
}

# The element whose input pin hangs on a net, through repeaters, and the
# scan_out port if one is met
proc restitch_next {net scan_masters} {
    set found {}
    set queue [list $net]
    set port ""
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$name eq "SCD" && $master in $scan_masters} {
                lappend found $inst
            } elseif {$name eq "D" && [string match scan_lockup_* [$inst getName]]} {
                lappend found $inst
            } elseif {$name eq "A" && [restitch_is_repeater $inst]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    list $found $port
}

# Leaf net, clock gate and clock port of a flop's clock pin
proc restitch_clock {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    set gate free
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list $leaf $gate [$bterm getName]]
        }
        set driver [restitch_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[string match sg13g2_slgcp* [[$cell getMaster] getName]] && $gate eq "free"} {
            set gate [$cell getName]
        }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    utl::error FLW 40 "no clock port found for [$inst getName]"
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Chains as stitched: the net into each head, the element list, the pin
# that leads to scan_out
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set old_chains {}
set entry_nets {}
set tail_pins {}
set flop_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set entry ""
    for {set step 0} {$step < 100000} {incr step} {
        lassign [restitch_next $net $scan_masters] found port
        if {$port eq "scan_out\[$chain\]" && ![llength $found]} break
        if {[llength $found] != 1 || $port ne ""} {
            utl::error FLW 41 "scan chain $chain: [llength $found] chain pins and port '$port' after [llength $elements] elements"
        }
        set inst [lindex $found 0]
        if {$entry eq ""} {
            set entry [[restitch_input $inst] getNet]
        }
        lappend elements $inst
        set net [[$inst findITerm Q] getNet]
    }
    # The pin on the last element's side of scan_out: the port itself, or
    # the input of the buffer in front of it
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [restitch_driver $out_net]
    if {$driver ne "" && [restitch_is_repeater [$driver getInst]]} {
        set tail [[$driver getInst] findITerm A]
    } else {
        set tail $out_port
    }
    lappend old_chains $elements
    lappend entry_nets $entry
    lappend tail_pins $tail
}

# Hops of the chains as stitched, for the report
proc restitch_hops {chains} {
    set hops 0
    set leaf_hops 0
    set gate_hops 0
    foreach elements $chains {
        set previous ""
        foreach inst $elements {
            if {[string match scan_lockup_* [$inst getName]]} {
                set previous ""
                continue
            }
            if {$previous ne ""} {
                incr hops
                lassign [restitch_clock $previous] leaf_a gate_a
                lassign [restitch_clock $inst] leaf_b gate_b
                if {$leaf_a ne $leaf_b} {
                    incr leaf_hops
                }
                if {$gate_a ne $gate_b} {
                    incr gate_hops
                }
            }
            set previous $inst
        }
    }
    list $hops $leaf_hops $gate_hops
}
puts [format "scan restitch: as stitched at placement, %d hops: %d between leaves, %d between gates" \
    {*}[restitch_hops $old_chains]]

# The clk_ring stretch: from the first lockup latch to the second, and the
# flop in front of it
set ring_block {}
set ring_anchor ""
set core_sequence {}
foreach elements $old_chains {
    set in_ring 0
    set previous ""
    foreach inst $elements {
        set is_latch [string match scan_lockup_* [$inst getName]]
        if {$is_latch && !$in_ring} {
            set in_ring 1
            set ring_anchor $previous
            lappend ring_block $inst
        } elseif {$in_ring} {
            lappend ring_block $inst
            if {$is_latch} {
                set in_ring 0
            }
        } else {
            lappend core_sequence $inst
        }
        set previous $inst
    }
}
set ring_flops [llength [lsearch -all -inline -not -glob [lmap inst $ring_block {$inst getName}] scan_lockup_*]]
if {[llength $ring_block] && $ring_anchor eq ""} {
    utl::error FLW 42 "the clk_ring stretch has no clk_core flop in front of it"
}

# Units: runs of flops in which each feeds the next one's D
set units {}
set unit {}
foreach inst $core_sequence {
    if {[llength $unit]} {
        set last [lindex $unit end]
        set q [[$last findITerm Q] getNet]
        set d [[$inst findITerm D] getNet]
        if {$q ne "NULL" && $q eq $d} {
            lappend unit $inst
            continue
        }
        lappend units $unit
    }
    set unit [list $inst]
}
if {[llength $unit]} {
    lappend units $unit
}

# Groups by leaf net, each with its gate and centre
set groups {}
set clock_of {}
foreach unit $units {
    foreach inst $unit {
        dict set clock_of [$inst getName] [lindex [restitch_clock $inst] 2]
    }
    lassign [restitch_clock [lindex $unit 0]] leaf gate port
    lassign [restitch_centre [lindex $unit 0]] x y
    dict lappend groups [$leaf getName] [list $x $y $unit $gate]
}
foreach inst $ring_block {
    if {![string match scan_lockup_* [$inst getName]]} {
        dict set clock_of [$inst getName] [lindex [restitch_clock $inst] 2]
    }
}
set group_list {}
dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lappend group_list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
        [lindex $members 0 3] $members]
}

# Nearest leaf next, with a step to another gate counted restitch_gate_step
# um longer; within a leaf, nearest flop next
set gate_step [expr {$restitch_gate_step * $micron}]
set order {}
set left $group_list
set here_x 0.0
set here_y 0.0
set here_gate ""
while {[llength $left]} {
    set best_index 0
    set best_cost inf
    set index 0
    foreach group $left {
        lassign $group x y gate
        set cost [expr {abs($x - $here_x) + abs($y - $here_y) + ($gate eq $here_gate ? 0 : $gate_step)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_index $index
        }
        incr index
    }
    set group [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set here_gate [lindex $group 2]
    set members [lindex $group 3]
    while {[llength $members]} {
        set best_index 0
        set best_cost inf
        set index 0
        foreach member $members {
            set cost [expr {abs([lindex $member 0] - $here_x) + abs([lindex $member 1] - $here_y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_index $index
            }
            incr index
        }
        set member [lindex $members $best_index]
        set members [lreplace $members $best_index $best_index]
        lappend order [lindex $member 2]
        set here_x [lindex $member 0]
        set here_y [lindex $member 1]
    }
}

# Cut into chains of equal length. The clk_ring stretch goes in after its
# anchor, and counts as many flops as it holds. The order is a round trip,
# so it may start anywhere: the cuts start half a chain after the stretch,
# and none of them can fall inside it.
set sequence {}
set ring_end -1
set count 0
foreach unit $order {
    lappend sequence $unit
    incr count [llength $unit]
    if {[lsearch -exact $unit $ring_anchor] >= 0 && [llength $ring_block]} {
        lappend sequence [list ring]
        incr count $ring_flops
        set ring_end $count
    }
}
set all_flops $count
set core_flops [expr {$all_flops - $ring_flops}]
set chain_length [expr {$all_flops / double($chain_count)}]
if {[llength $ring_block] && $ring_flops >= $chain_length / 2} {
    utl::error FLW 43 "the clk_ring stretch of $ring_flops flops is too long for chains of $chain_length"
}
set start_at [expr {$ring_end < 0 ? 0 : int($ring_end + $chain_length / 2) % $all_flops}]
set count 0
set start_index 0
foreach unit $sequence {
    if {$count >= $start_at} break
    incr count [expr {$unit eq [list ring] ? $ring_flops : [llength $unit]}]
    incr start_index
}
set sequence [concat [lrange $sequence $start_index end] [lrange $sequence 0 [expr {$start_index - 1}]]]
set chains {}
set index 0
set count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($all_flops * ($chain + 1)) / $chain_count}]
    set taken {}
    while {$index < [llength $sequence] && ($count < $target || $chain == $chain_count - 1)} {
        set unit [lindex $sequence $index]
        lappend taken $unit
        incr count [expr {$unit eq [list ring] ? $ring_flops : [llength $unit]}]
        incr index
    }
    lappend chains $taken
}
set ring_chain -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lsearch -exact [lindex $chains $chain] ring] >= 0} {
        set ring_chain $chain
    }
}

# Heads outside the placement regions, and no chain ending on the stretch
proc restitch_outside {unit} {
    expr {$unit ne "ring" && [llength $unit] == 1 && [[lindex $unit 0] getGroup] eq "NULL"}
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set units_here [lindex $chains $chain]
    set head -1
    set index 0
    foreach unit $units_here {
        if {[restitch_outside $unit]} {
            set head $index
            break
        }
        incr index
    }
    if {$head < 0} {
        utl::error FLW 44 "scan chain $chain has no flop outside the placement regions"
    }
    set units_here [concat [lrange $units_here $head $head] [lreplace $units_here $head $head]]
    if {[lindex $units_here end] eq "ring"} {
        utl::error FLW 45 "scan chain $chain would end on the clk_ring stretch"
    }
    lset chains $chain $units_here
}

# Rewiring: each element's chain input from the one before, the first from
# the chain's scan-in net, and scan_out from the last
set touched {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    foreach unit [lindex $chains $chain] {
        if {$unit eq "ring"} {
            lappend elements {*}$ring_block
        } else {
            lappend elements {*}$unit
        }
    }
    set net [lindex $entry_nets $chain]
    set previous ""
    set length 0
    foreach inst $elements {
        set is_latch [string match scan_lockup_* [$inst getName]]
        set inside_ring [expr {[lsearch -exact $ring_block $inst] > 0}]
        if {!$inside_ring} {
            set pin [restitch_input $inst]
            set old [$pin getNet]
            if {$old ne $net} {
                if {$old ne "NULL"} {
                    dict set touched [$old getName] 1
                }
                $pin disconnect
                $pin connect $net
            }
        }
        if {$is_latch} {
            puts $report "$chain latch [$inst getName]"
        } else {
            puts $report "$chain flop [$inst getName] [dict get $clock_of [$inst getName]]"
            incr length
        }
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }
    lappend new_chains $elements
    set tail [lindex $tail_pins $chain]
    if {[$tail getNet] ne $net} {
        dict set touched [[$tail getNet] getName] 1
        $tail disconnect
        $tail connect $net
    }
    puts "scan restitch: chain $chain holds $length flops"
}
close $report

# Repeaters that now drive nothing go, back up their inputs
set removed 0
dict for {name _} $touched {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set driver [restitch_driver $net]
        if {$driver eq "" || ![restitch_is_repeater [$driver getInst]]} break
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}
puts [format "scan restitch: %d chains, %d clk_core flops in %d units, %d hops: %d between leaves, %d between gates; %d repeaters removed" \
    $chain_count $core_flops [llength $units] {*}[restitch_hops $new_chains] $removed]
