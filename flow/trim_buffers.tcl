# Repair buffers that no limit needs, taken out again

# The place-and-route tool's repair of slew, capacitance and fanout also
# splits nets that meet every limit, against the wiring still to come: on
# the placement of route-77 it put a buffer ahead of part of the loads of
# 859 nets that would have had at most 8 loads, the kit's fanout limit, with
# data slews near 0.3 ns against 0.8 ns. Taken out, a second call of the
# repair at no margin put 873 back with 7 slew and 5 fanout violations to
# mend, so the repair cannot be asked to leave them. trim_repair_buffers
# takes such buffers out after a repair on estimated wires, and keeps a
# removal only where the merged net stays within these bounds:
#
# * at most 8 loads on the driver;
# * slew at the driver and at every load within the grade's 0.8 ns less
#   SLEW_MARGIN, at slow on the stage's estimate;
# * setup slack through the driver of TRIM_SETUP_SLACK or more in func mode.
#
# A batch whose removals break a bound is taken back whole and tried again
# without the buffers whose nets broke it. Capacitance is checked at the
# limit, not less a margin: the report of slew, capacitance and fanout
# violations after the step must name no pin that the report before it did
# not, or the flow stops. Buffers that are dont_touch, on clock nets, driven
# by a port or on a net with a port or an SRAM pin stay, since ports and SRAM
# inputs have limits of their own.

proc trim_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trim_pin {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

# A net with a port or a macro pin, whose slew limits differ from the grade's
proc trim_touches_block {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Candidate buffers by name pattern, with no two on one net
proc trim_candidates {patterns} {
    set block [ord::get_db_block]
    set found {}
    set used {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        if {[$input getSigType] eq "CLOCK" || [$input isDoNotTouch] || [$output isDoNotTouch]} continue
        if {[trim_driver $input] eq "" || [trim_touches_block $input] || [trim_touches_block $output]} continue
        if {[trim_loads $input] - 1 + [trim_loads $output] > 8} continue
        if {[dict exists $used [$input getName]] || [dict exists $used [$output getName]]} continue
        dict set used [$input getName] 1
        dict set used [$output getName] 1
        lappend found $inst
    }
    return $found
}

# Drivers whose net breaks a bound
proc trim_failures {drivers slew_limit slack_floor} {
    set failed {}
    foreach driver $drivers {
        set net [$driver getNet]
        set bad [expr {$net eq "NULL" || [trim_loads $net] > 8}]
        if {!$bad} {
            foreach iterm [$net getITerms] {
                set slew [get_property [trim_pin $iterm] slew_max]
                if {$slew ne "" && $slew > $slew_limit} {
                    set bad 1
                    break
                }
            }
        }
        if {!$bad} {
            set slack [get_property [trim_pin $driver] slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $slack_floor} {
                set bad 1
            }
        }
        if {$bad} {
            lappend failed $driver
        }
    }
    return $failed
}

proc trim_violators {} {
    set pins {}
    sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    foreach line [split $text "\n"] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

proc trim_driver_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    trim_driver [[$inst findITerm A] getNet]
}

proc trim_repair_buffers {patterns} {
    set block [ord::get_db_block]
    set slew_limit [expr {0.8 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
    set slack_floor $::env(TRIM_SETUP_SLACK)
    estimate_parasitics -placement
    set before [trim_violators]
    set candidates [lmap inst [trim_candidates $patterns] {$inst getName}]
    set tried [llength $candidates]
    set kept {}
    set removed 0
    for {set round 1} {$round <= 6 && [llength $candidates]} {incr round} {
        # Each driver by instance and pin name, which outlive a trial taken back
        set by_driver {}
        foreach name $candidates {
            set driver [trim_driver_of $name]
            dict set by_driver [list [[$driver getInst] getName] [[$driver getMTerm] getName]] $name
        }
        begin_trial
        remove_buffers {*}$candidates
        estimate_parasitics -placement
        set drivers [lmap key [dict keys $by_driver] {
            [$block findInst [lindex $key 0]] findITerm [lindex $key 1]
        }]
        set failed {}
        foreach driver [trim_failures $drivers $slew_limit $slack_floor] {
            lappend failed [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
        if {![llength $failed]} {
            end_trial -keep
            set removed [llength $candidates]
            set candidates {}
            break
        }
        end_trial -undo
        foreach key $failed {
            lappend kept [dict get $by_driver $key]
        }
        set candidates [lmap name $candidates {expr {$name in $kept ? [continue] : $name}}]
        puts "buffer trim: round $round, [llength $failed] removals broke a bound and stay"
    }
    if {[llength $candidates]} {
        utl::error FLW 61 "buffer trim: no clean batch after six rounds"
    }
    estimate_parasitics -placement
    set new {}
    foreach pin [trim_violators] {
        if {$pin ni $before} {
            lappend new $pin
        }
    }
    if {[llength $new]} {
        utl::error FLW 62 "buffer trim: new slew, capacitance or fanout violations at [join $new {, }]"
    }
    puts "buffer trim: $tried buffers tried, $removed removed, [llength $kept] kept"
}
