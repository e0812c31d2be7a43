# Repeaters and tie cells of a routed layout: setup slack through each
# repeater, the loads and wires around it, and the loads of each tie cell

source flow/corner_timing.tcl

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scene [lindex [sta::scenes] 0]
set out [open $::env(BUFFER_TABLE) w]

proc emit {args} {
    puts $::out [join $args \t]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc where {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc port_where {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::micron}
}

# Places of the loads of a net, leaving out one instance
proc load_places {net skip} {
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} continue
        lappend places [where $iterm]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend places [port_where $bterm]
        }
    }
    return $places
}

proc routed_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $::micron}
}

# Worst setup slack through a pin, or none where no constrained path passes
proc slack_text {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return none
    }
    format %.4f $slack
}

# Worst slew over a net's pins, ns
proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    format %.4f $worst
}

# Net capacitance at the slow corner, pF
proc capacitance {net} {
    format %.6f [expr {[$net capacitance $::scene max] * 1e12}]
}

proc wire_capacitance {net} {
    format %.6f [expr {[sta::Net_wire_capacitance $net $::scene max] * 1e12}]
}

proc drive_resistance {iterm} {
    format %.4f [get_property [get_property [get_pins [$iterm getName]] liberty_port] drive_resistance]
}

# Pin directions of the masters in use
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        emit pin $name [$mterm getName] [$mterm getIoType]
    }
}

# Repeaters
# A repeater's driver and loads are those of the net it would leave behind
# if it were taken out: its input net's driver, and the loads of both nets.
# Spare buffers and inverters drive nothing, so they are left out.
set repeaters 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [string match spare_* [$inst getName]]} continue
    set input [input_iterm $inst]
    set output [output_iterm $inst]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 80 "repeater [$inst getName] is not connected on both sides"
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    set driver -
    set driver_master -
    set driver_resistance -
    set driver_place {}
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_full_name [get_pins [$iterm getName]]]
            set driver_master [[[$iterm getInst] getMaster] getName]
            set driver_resistance [drive_resistance $iterm]
            set driver_place [where $iterm]
        }
    }
    foreach bterm [$in_net getBTerms] {
        set driver "port [$bterm getName]"
        set driver_place [port_where $bterm]
    }
    set span 0.0
    if {[llength $driver_place]} {
        foreach place [concat [load_places $in_net $inst] [load_places $out_net NULL]] {
            set span [expr {max($span, [distance $driver_place $place])}]
        }
    }
    set out_pin [get_pins [$output getName]]
    set in_pin [get_pins [$input getName]]
    set in_timed [get_property $in_pin net]
    set out_timed [get_property $out_pin net]
    emit repeater [$inst getName] $master [slack_text $out_pin] $driver $driver_master $driver_resistance \
        [capacitance $in_timed] [wire_capacitance $in_timed] \
        [format %.6f [get_property [get_property $in_pin liberty_port] capacitance]] \
        [capacitance $out_timed] [wire_capacitance $out_timed] [drive_resistance $output] [worst_slew $out_timed] \
        [format %.2f [routed_length $in_net]] [format %.2f [routed_length $out_net]] [format %.2f $span]
    incr repeaters
}

# Tie cells and the distance to each load
set ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 81 "tie cell [$inst getName] drives no net"
    }
    set from [where $output]
    set net [$output getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        emit tie [$inst getName] [get_full_name [get_pins [$iterm getName]]] [format %.2f [distance $from [where $iterm]]]
        incr loads
    }
    foreach bterm [$net getBTerms] {
        emit tie [$inst getName] "port [$bterm getName]" [format %.2f [distance $from [port_where $bterm]]]
        incr loads
    }
    if {!$loads} {
        emit tie [$inst getName] - -
    }
    incr ties
}

emit end $repeaters $ties
close $out
puts "buffer need: $repeaters repeaters and $ties tie cells in $::env(BUFFER_TABLE)"
