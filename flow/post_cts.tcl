# Clock tree finishing and timing repair in both modes

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source flow/via_resistance.tcl
source flow/sram_reads.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc clock_port_net {clock} {
    set block [ord::get_db_block]
    [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    expr {[[$iterm getMTerm] getName] in {CLK GATE_N} && [$master findMTerm Q] ne "NULL"}
}

# Nets of the clock networks, from each port through buffers and gates
proc clock_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        set queue [list [clock_port_net [get_name $clock]]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [is_sink $iterm]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc location_um {inst} {
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lmap value [$inst getLocation] {format %.1f [expr {$value / $micron}]}
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# clk_core root
# The tree builder buffers the wire from the west pin and puts the first
# branching buffer where the register mass centres. The report below
# confirms it.
set core_registers [lmap pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    $block findInst [get_full_name [get_property $pin instance]]
}]
set x 0.0
set y 0.0
foreach inst $core_registers {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
}
set centre [list [expr {$x / [llength $core_registers] / $micron}] [expr {$y / [llength $core_registers] / $micron}]]
set loads [loads_of [clock_port_net clk_core]]
while {[llength $loads] == 1} {
    set root [[lindex $loads 0] getInst]
    set loads [loads_of [[driver_output $root] getNet]]
}
lassign [location_um $root] root_x root_y
puts [format "clock tree: clk_core root %s at %.0f %.0f um, register mass centred at %.0f %.0f um" \
    [$root getName] $root_x $root_y {*}$centre]

# SRAM clock leaves
# The tree builder hangs each SRAM's clock pins on a leaf of their own, a
# level or two above the register leaves, so an SRAM is clocked about
# 0.2 ns before its read flops at the slow corner. That time goes to the
# read path, whose data is the latest arrival at those flops, and to the
# SRAM's 0.36 ns of input hold at the fast corner. Address and write data
# have several nanoseconds of setup to spare. A register on such a leaf
# would be clocked early with the SRAM, so none may be there. The leaves
# of the two-port banks stay as built; the single-port SRAMs move below.
foreach sram [srams] {
    foreach pin [sram_clock_pins $sram] {
        set net [$pin getNet]
        set registers 0
        foreach iterm [loads_of $net] {
            if {[is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        if {$registers} {
            utl::error FLW 21 "[$sram getName] [[$pin getMTerm] getName]: its leaf [$net getName] also clocks $registers registers"
        }
        puts [format "clock tree: %s %s on %s with %d pins" [$sram getName] [[$pin getMTerm] getName] \
            [$net getName] [llength [loads_of $net]]]
    }
}

# SRAM clocks ahead of gated read registers
# A single-port SRAM's read register loads only after a read, so its flops
# sit behind clock gates, and the tree builder balances those branches
# coarsely: on route-35 the channel estimates were clocked 0.18 ns after
# their read flops instead of before them, and their read path was the worst
# setup path. Each SRAM whose read flops are gated takes its clock from the
# net that feeds the gate of most of them, one buffer and one gate ahead of
# the flops, where no register hangs. A buffer that then drives nothing goes.
proc gate_feed {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            return [[$inst findITerm CLK] getNet]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc registers_on {net} {
    set count 0
    foreach iterm [loads_of $net] {
        if {[is_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

foreach sram [srams] {
    set feeds {}
    foreach {pin flop} [sram_reads $sram] {
        set feed [gate_feed $flop]
        if {$feed ne ""} {
            dict incr feeds [$feed getName]
        }
    }
    if {![dict size $feeds]} continue
    set pins [sram_clock_pins $sram]
    set chosen ""
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $feeds] {
        set net [$block findNet $name]
        if {![registers_on $net] && [llength [loads_of $net]] + [llength $pins] <= 8} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        puts "clock tree: [$sram getName] keeps its leaf, since no net that feeds its read flops' gates has room"
        continue
    }
    foreach pin $pins {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $chosen
        while {![llength [loads_of $old]] && [set driver [driver_of $old]] ne ""} {
            set buffer [$driver getInst]
            set upstream [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $upstream
        }
    }
    puts [format "clock tree: %s clock pins moved to %s, which feeds the gates of %d of its read flops" \
        [$sram getName] [$chosen getName] [dict get $feeds [$chosen getName]]]
}
estimate_parasitics -placement

# Spare clock gates
# Each spare gate's clock pin joins the clk_core net, free-running and with
# room for one more load, that has a pin nearest to it: a leaf net or a net
# that feeds the logic's clock gates. The spare registers behind it are then
# clocked about when the registers near them are. Spare registers do not
# count in the register skew and the clock skew ECO leaves them alone: their
# arrival matters only once a change uses them, and the change times its
# paths. Joined to the nearest such net by its driver's place, some gates
# hung 300 um from their net, which slowed the logic's registers on it, and
# the clock skew ECO took 1,660 buffers (route-93).
# A net that clocks a lockup latch is left out: the tree gives a lone latch
# a weak leaf of its own, and two spare gates joined to it 250 um away
# took the latch's gate pin to 159 ps of slew at typical (route-106). So is
# a net that clocks an SRAM: a spare gate south of transform bank 3 joined
# the bank's leaf, whose pin is on the bank's north edge, and the leaf's
# wire round the macro took B_CLK to 0.6635 ns of slew at slow against the
# limit of 0.5952 ns (route-115). Distances are measured between pins: to
# instance origins, a macro's pins all seemed to stand at its south-west
# corner.
# A pin's place: the centre of its shapes, or its cell's origin where it has none
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    return [[$iterm getInst] getLocation]
}
set core_root [clock_port_net clk_core]
set spare_nets {}
foreach net [clock_nets] {
    if {[llength [loads_of $net]] >= 8} continue
    if {[lsearch -glob [lmap iterm [$net getITerms] {[$iterm getInst] getName}] scan_lockup_*] >= 0} continue
    if {[lsearch -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] RM_IHPSG13_*] >= 0} continue
    set root $net
    while {[set driver [driver_of $root]] ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set root [[[$driver getInst] findITerm A] getNet]
    }
    if {$root ne $core_root || $net eq $core_root} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_place $iterm]
    }
    dict set spare_nets [$net getName] [list $net $pins]
}
set spare_gates 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match spare_*_slgcp_* [$inst getName]]} continue
    lassign [pin_place [$inst findITerm CLK]] x y
    set best ""
    set best_distance inf
    dict for {name item} $spare_nets {
        lassign $item net pins
        if {[llength [loads_of $net]] >= 8} continue
        foreach place $pins {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 96 "spare gate [$inst getName]: no free-running clk_core net has room"
    }
    [$inst findITerm CLK] connect $best
    set farthest [expr {max($farthest, $best_distance / $micron)}]
    incr spare_gates
}
puts [format "clock tree: %d spare gates joined to clk_core nets, the farthest %.1f um from a pin of its net" \
    $spare_gates $farthest]
estimate_parasitics -placement

# Trunk and leaf wiring
# Every clock net that drives buffers and no register is trunk, from the
# port through the last buffer level, and takes the double-width rule on
# Metal4 and Metal5. An SRAM's or a gate's clock pin on such a net is a
# branch of the trunk, so neither makes the net a leaf. Each gate roots a
# tree of its own, trunk from the gate through its last buffer level in the
# same way. Leaf nets stay on the lower layers.
source build/grade/clock_ndr.tcl
source tools/clock_layers.tcl
set trunks 0
set leaf_nets 0
foreach net [clock_nets] {
    set leaf 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} continue
        if {![is_sink $iterm]} {
            incr buffers
        } elseif {![$master isBlock]} {
            set leaf 1
        }
    }
    if {$leaf || !$buffers} {
        clock_net_layers $net Metal2-Metal3
        incr leaf_nets
    } else {
        assign_ndr -ndr clock_trunk -net [$net getName]
        clock_net_layers $net Metal4-Metal5
        incr trunks
    }
}
puts "clock tree: $trunks trunk nets on Metal4 and Metal5 at double width, $leaf_nets leaf nets on Metal2 and Metal3"
estimate_parasitics -placement

# clk_ring padding
# Shift mode times both clocks from one tester edge, so a ring-to-core path
# that the func mode leaves without a hold check has one there. Buffers on
# the clk_ring trunk ahead of its first branch bring its mean arrival up to
# that of clk_core at the slow corner, and the fast corner follows within a
# fraction of a buffer. Each goes halfway along the longest hop of that
# trunk, so the pads spread along the wire from the east pin to the ring
# node instead of piling up at the pin. Each pad is an eight-drive buffer,
# since a buf_2 there drove its long trunk wire to 0.51 ns of slew in the
# flow's routed report, over the 0.4 ns clock limit.
proc arrivals {} {
    set found {}
    foreach clock {clk_core clk_ring} {
        foreach corner {slow fast} {
            dict set found $clock $corner [mean_clock_arrival $clock $corner]
        }
    }
    return $found
}

proc longest_hop {net} {
    set longest ""
    set length 0
    set loads [loads_of $net]
    while {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set driver [driver_of $net]
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found driver_x driver_y
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lassign [$load getAvgXY] found load_x load_y
        set hop [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        if {$hop > $length} {
            set longest [list $load [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
            set length $hop
        }
        set net [[driver_output [$load getInst]] getNet]
        set loads [loads_of $net]
    }
    return $longest
}

set pad_count 0
set latency [arrivals]
puts [format "clock tree: mean arrival before padding, clk_core %.3f/%.3f ns, clk_ring %.3f/%.3f ns (slow/fast)" \
    [dict get $latency clk_core slow] [dict get $latency clk_core fast] [dict get $latency clk_ring slow] [dict get $latency clk_ring fast]]
set pad_step 0.0
while {$pad_count < 24} {
    set gap [expr {[dict get $latency clk_core slow] - [dict get $latency clk_ring slow]}]
    if {$gap < $pad_step / 2 || $gap <= 0} break
    set hop [longest_hop [clock_port_net clk_ring]]
    if {$hop ne ""} {
        lassign $hop load x y
        set load_pins [list [[$load getInst] getName]/[[$load getMTerm] getName]]
    } else {
        # The port's own net branches at once, so the pad takes all of its loads, by the pin
        set port_net [clock_port_net clk_ring]
        set load_pins [lmap load [loads_of $port_net] { format %s/%s [[$load getInst] getName] [[$load getMTerm] getName] }]
        set box [[lindex [$port_net getBTerms] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts "clock tree: clk_ring's port net branches at once, the pad takes [join $load_pins {, }]"
    }
    set pad [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clk_ring_pad_$pad_count -net_name clk_ring_pad_$pad_count]
    set net [[driver_output [$block findInst [get_full_name $pad]]] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    clock_net_layers $net Metal4-Metal5
    detailed_placement
    estimate_parasitics -placement
    set before [dict get $latency clk_ring slow]
    set latency [arrivals]
    set pad_step [expr {[dict get $latency clk_ring slow] - $before}]
    incr pad_count
}
foreach inst [$block getInsts] {
    if {[string match clk_ring_pad_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts [format "clock tree: %d pad buffers; mean arrival clk_core %.3f/%.3f ns, clk_ring %.3f/%.3f ns (slow/fast)" $pad_count \
    [dict get $latency clk_core slow] [dict get $latency clk_core fast] [dict get $latency clk_ring slow] [dict get $latency clk_ring fast]]

# Scan chains by clock leaf
# The chains are stitched again now that each flop's leaf is known, so that
# few shift hops cross a leaf or a gate ahead of the hold repair below. A
# flop's output may now drive its scan successor directly where a repeater
# stood, so the limits are repaired again.
source flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design_helper
source flow/trim_buffers.tcl
trim_repair_buffers $::env(TRIM_PATTERNS)
detailed_placement

# Both modes at both corners
# The mode constraints are read again now that the tree exists, so that port
# budgets count from the registers' mean arrival. Repair then sees the
# shift mode's hold checks between the two clocks as well as func's paths.
source flow/modes.tcl
source flow/repair_margins.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source tools/setup_steps.tcl
repair_setup_in_steps $::env(TREE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source flow/repair_margins_off.tcl
