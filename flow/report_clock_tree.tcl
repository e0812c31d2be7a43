# Clock tree of a routed layout at one corner: sinks, tree cells, nets and timed pairs

source flow/corner_timing.tcl
source flow/plan.tcl
source flow/sram_reads.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CLOCK_TABLE) w]

proc emit {args} {
    puts $::out [join $args \t]
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    expr {[[$iterm getMTerm] getName] in {CLK GATE_N} && [$master findMTerm Q] ne "NULL"}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Latency at a pin, midway between early and late as sign-off counts it:
# of the pin's own rising or falling edge at a sink (a lockup latch opens on
# its falling edge), and of the clock's rising edge inside the tree.
proc latency {pin clock wanted} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach line [split $text \n] {
        if {![regexp "^\\($clock (\\^|v)\\) r (\\S+) f (\\S+)" $line -> mark rise fall]} continue
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
        if {$wanted eq "clock" && $mark eq "^"} {
            set values [list $rise $fall]
        } elseif {$wanted ne "clock"} {
            set values [list [expr {$wanted eq "rise" ? $rise : $fall}]]
        } else {
            continue
        }
        foreach value $values {
            if {[scan $value %f:%f early late] == 2} {
                return [format %.6f [expr {($early + $late) / 2 - $edge_time}]]
            }
        }
    }
    utl::error FLW 62 "no $wanted arrival of $clock at [get_full_name $pin]"
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc centre_um {inst} {
    set box [$inst getBBox]
    list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]] \
        [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc wire_um {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [format %.1f [expr {[$wire getLength] / $::micron}]]}
}

# Floorplan bands and read-register groups
set bands [plan::bands]
dict for {band span} $bands {
    emit band $band {*}[lmap value $span {format %.2f $value}]
}
set read_registers {}
foreach group [$block getGroups] {
    if {![string match *_read_* [$group getName]]} continue
    foreach inst [$group getInsts] {
        dict set read_registers [$inst getName] 1
    }
}
if {![dict size $read_registers]} {
    utl::error FLW 63 "no read-register group in $::env(DATABASE)"
}

proc group_of {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        return sram_clock
    }
    if {[string match scan_lockup_* $name]} {
        return lockup
    }
    if {[string match u_rring_core.*sync* $name] || [string match u_rring_node.*sync* $name]} {
        return synchronizer
    }
    if {[dict exists $::read_registers $name]} {
        return sram_read
    }
    lassign [centre_um $inst] x y
    dict for {band span} $::bands {
        lassign $span bottom top
        if {$y >= $bottom && $y < $top} {
            return band_$band
        }
    }
    return rest
}

# Walk of each tree from its port
foreach clock {clk_core clk_ring} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set net [[$block findBTerm $port] getNet]
    emit net $clock [$net getName] 0 trunk [wire_um $net] [expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}] 0
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        set sinks 0
        set registers 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sink $iterm]} {
                incr sinks
                if {![[$inst getMaster] isBlock]} {
                    incr registers
                }
                set pin [$iterm getName]
                set edge [expr {[[$iterm getMTerm] getName] eq "GATE_N" ? "fall" : "rise"}]
                emit sink $clock [get_full_name [get_pins $pin]] [[$inst getMaster] getName] $level [driver_name $net] \
                    [llength [$net getITerms]] [group_of $inst] {*}[centre_um $inst] [latency [get_pins $pin] $clock $edge]
                continue
            }
            set output [output_of $inst]
            if {$output eq ""} continue
            set kind [expr {[string match clk_ring_pad_* [$inst getName]] ? "pad" : \
                [[$inst getMaster] findMTerm GCLK] ne "NULL" ? "gate" : "buffer"}]
            set input_pin [get_full_name [get_pins [$iterm getName]]]
            set output_pin [get_full_name [get_pins [$output getName]]]
            emit cell $clock [$inst getName] [[$inst getMaster] getName] [expr {$level + 1}] $kind {*}[centre_um $inst] \
                [latency [get_pins $input_pin] $clock clock] [latency [get_pins $output_pin] $clock clock] \
                [driver_name $net]
            if {$kind ne "gate"} {
                incr buffers
            }
            lappend queue [$output getNet] [expr {$level + 1}]
        }

        # A gate's or an SRAM's clock pin is a branch, as in the tree step
        set rule [$net getNonDefaultRule]
        set role [expr {$buffers && !$registers ? "trunk" : "leaf"}]
        if {$level} {
            emit net $clock [$net getName] $level $role [wire_um $net] [expr {$rule eq "NULL" ? "-" : [$rule getName]}] $sinks
        }
    }
}

# Register pairs that a path joins, with the worst slack of each endpoint
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set capture [get_property $end endpoint_clock_pin]
        if {$capture eq "" || $capture eq "NULL"} continue
        emit pair $side [format %.6f [get_property $end slack]] [get_full_name $start] [get_full_name $capture] \
            [get_full_name [get_property $end endpoint]]
    }
}

emit end $::env(CORNER)
close $out
puts "clock tree: $::env(CORNER) corner written to $::env(CLOCK_TABLE)"
