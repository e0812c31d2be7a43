# Hold cells of a routed layout: what each one feeds, and the hold path through it

source flow/corner_timing.tcl

set block [ord::get_db_block]
set out [open $::env(HOLD_TABLE) w]

proc emit {args} {
    puts $::out [join $args \t]
}

# Hold repair names its cells hold*, and resizes port and repair buffers into
# delay cells in place. The spare delay cells hold nothing.
proc is_hold_cell {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && [regexp {sg13g2_(buf|inv|dlygate)} [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Endpoints of a hold cell: pins past any chain of repeaters, and ports
proc endpoints {inst} {
    set found {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found port [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend queue [output_net $load]
            } else {
                set kind [expr {[[$load getMaster] isBlock] ? "sram" : [[$iterm getMTerm] getName]}]
                lappend found $kind [get_full_name [get_pins [$iterm getName]]]
            }
        }
    }
    return $found
}

# Source of the chain that a hold cell stands in: the first driver that is
# no repeater, or a port
proc source_of {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return "-"
        }
        foreach bterm [$input getBTerms] {
            return "port [$bterm getName]"
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return [expr {$driver eq "" ? "-" : "cell [$driver getName]"}]
        }
        set inst $driver
    }
    return "-"
}

# Latency at a clock pin, midway between early and late
proc latency {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && [string is double $early]} {
            return [format %.6f [expr {($early + $late) / 2}]]
        }
    }
    return -
}

set hold_cells {}
set targets {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    dict set hold_cells [$inst getName] 1
    set ends [endpoints $inst]
    emit cell [$inst getName] [[$inst getMaster] getName] [source_of $inst] {*}$ends
    foreach {kind pin} $ends {
        if {$kind ne "port"} {
            dict set targets $pin 1
        }
    }
}

# Worst hold path into each endpoint: slack, clock latencies, library hold
# time, and the delay of the hold cells on it
# A hold cell in front of logic is timed through that logic's input pin.
dict for {pin _} $targets {
    set where -to
    set ends [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        set where -through
        set ends [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        emit unchecked $pin
        continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set launch [format %.6f [mean_clock_arrival [get_full_name [get_property $end startpoint_clock]]]]
    if {[string first / $start] >= 0} {
        set launch -
        set driver [$block findInst [string range $start 0 [string last / $start]-1]]
        foreach clock_pin {CLK GATE_N A_CLK} {
            if {$driver ne "NULL" && [$driver findITerm $clock_pin] ne "NULL"} {
                set launch [latency [get_pins [[$driver findITerm $clock_pin] getName]]]
                break
            }
        }
    }
    set capture [latency [get_property $end endpoint_clock_pin]]
    with_output_to_variable text { report_checks -path_delay min $where [get_pins $pin] -format full -digits 6 }
    set hold_delay 0.0
    set library -
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/\S+\s+\(} $line -> delay name] && [dict exists $hold_cells $name]} {
            set hold_delay [expr {$hold_delay + $delay}]
        }
        regexp {^\s*(-?[0-9.]+)\s+\S+\s+library (?:hold|removal) time} $line -> library
    }
    emit path $pin [format %.6f [get_property $end slack]] $start $launch $capture $library \
        [format %.6f $hold_delay] [get_full_name [get_property $end endpoint]]
}

emit end $::env(MODE)
close $out
puts "hold cells: [dict size $hold_cells] cells and [dict size $targets] endpoints in $::env(HOLD_TABLE)"
