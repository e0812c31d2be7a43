# Register skew of clk_core, evened out on the routed layout
#
# The tree builder balances the gated branches of clk_core coarsely, and
# routing makes some leaves later than the placement estimate said: on
# route-44 the latest registers at slow were at the median at the clock tree
# stage (a correlation of 0.74 between the two), and sign-off read the
# registers' latencies within 0.174 ns at slow and 0.163 ns at fast, against
# 0.148 ns at slow in release 1.0. So the skew is mended here, after
# detailed routing, on extracted wires, at both corners: the late arrival
# stands for the slow corner and the early one for the fast corner. At each,
# the window of CLOCK_SKEW_WINDOW ns that holds the most registers is found.
# Each leaf whose registers lie after a window gets a stronger driver, or its
# parent or grandparent does, and each leaf before it a weaker one, or a
# buffer ahead of its driver where that would break the slew limit. Where
# late registers stay after the window, the window is raised to reach them
# and its bottom to CLOCK_SKEW_SPAN ns below them, and the next pass brings
# up the early ones. A step
# stands only if its registers gain at that corner and, at both corners,
# none of them leaves the window on the other side, no register of the
# parent's branch (whose load the step changes) leaves the window or its
# former range, and no clock pin there gets more slew than CLOCK_SKEW_SLEW
# ns. The changed cells are legalized, the nets of every cell that changed or
# moved are routed again, and the routed repair that follows mends setup and
# hold on the new arrivals. A lockup latch counts by its falling edge less
# half the period.

# The flow sources this inside a procedure: the procedures below share these.
global skew_sizes skew_inverters skew_sinks half_period below window_low window_high skew_slew_limit
global skew_corners skew_delay_cells skew_inserted skew_span

set skew_window $::env(CLOCK_SKEW_WINDOW)
set skew_slew_limit $::env(CLOCK_SKEW_SLEW)
set skew_span $::env(CLOCK_SKEW_SPAN)
set skew_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set skew_clock clk_core
set block [ord::get_db_block]

# Wires as sign-off reads them (flow/eco_common.tcl). On route-52 the
# timer's own nominal extraction read these registers within 0.150 ns at
# slow, and the flow's maximum-RC copy within 0.220 ns.
source flow/eco_common.tcl
eco_parasitics clock_skew_eco

# Sizes of each clock cell kind, from weak to strong
set skew_sizes {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}
set skew_inverters {
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}

proc skew_size_step {master step} {
    foreach sizes [list $::skew_sizes $::skew_inverters] {
        set index [lsearch -exact $sizes $master]
        if {$index >= 0} {
            set next [expr {$index + $step}]
            if {$next < 0 || $next >= [llength $sizes]} {
                return ""
            }
            return [lindex $sizes $next]
        }
    }
    return ""
}

proc skew_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register clock pins of the clock and the latency of each
set half_period [expr {[lindex [[lindex [get_clocks $skew_clock] 0] waveform] 1]}]
set half_period [sta::time_sta_ui $half_period]
set skew_sinks {}
# Spare registers are left out: they matter only once a change uses them.
foreach pin [all_registers -clock [get_clocks $skew_clock] -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict set skew_sinks [get_full_name $pin] [list $iterm [expr {[get_property $pin lib_pin_name] eq "GATE_N"}]]
}

# Latency of a register clock pin: the late arrival, that is at the slow
# corner, or the early arrival, that is at the fast corner
proc skew_latency {name corner} {
    lassign [dict get $::skew_sinks $name] iterm falling
    set pin [get_pins $name]
    set kind [expr {$corner eq "slow" ? "max" : "min"}]
    if {$falling} {
        return [expr {[get_property $pin arrival_${kind}_fall] - $::half_period}]
    }
    get_property $pin arrival_${kind}_rise
}

# The sinks below each clock cell
set below {}
dict for {name sink} $skew_sinks {
    set net [[lindex $sink 0] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [skew_driver $net]
        if {$driver eq ""} break
        dict lappend below [$driver getName] $name
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
}

proc skew_slew {names} {
    set worst 0.0
    foreach name $names {
        set pin [get_pins $name]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc skew_range {names corner} {
    set low inf
    set high -inf
    foreach name $names {
        set latency [skew_latency $name $corner]
        set low [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
    }
    list $low $high
}

# At each corner, the window that holds the most registers
set skew_corners $::env(CLOCK_SKEW_CORNERS)
foreach corner $skew_corners {
    set latencies {}
    dict for {name sink} $skew_sinks {
        lappend latencies [skew_latency $name $corner]
    }
    set latencies [lsort -real $latencies]
    set best 0
    set low_edge [lindex $latencies 0]
    set end 0
    for {set start 0} {$start < [llength $latencies]} {incr start} {
        set low [lindex $latencies $start]
        while {$end < [llength $latencies] && [lindex $latencies $end] <= $low + $skew_window} {
            incr end
        }
        if {$end - $start > $best} {
            set best [expr {$end - $start}]
            set low_edge $low
        }
    }
    dict set window_low $corner $low_edge
    dict set window_high $corner [expr {$low_edge + $skew_window}]
    puts [format "clock skew ECO: %s at %s from %.3f to %.3f ns, skew %.3f ns; window %.3f to %.3f ns holds %d of %d" \
        $skew_clock $corner [lindex $latencies 0] [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] \
        $low_edge [dict get $window_high $corner] $best [llength $latencies]]
}

# Resize a cell a step at a time while its registers gain at the corner
# that asks for it, and at every corner none of them leaves the window on
# the other side, no register of its parent's branch (its siblings take the
# parent's load) leaves the window or the range that it had, and no clock
# pin there gets more slew than the limit
proc skew_parent {cell} {
    foreach pin {A CLK} {
        set input [$cell findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [skew_driver [$input getNet]]
        }
    }
    return ""
}

proc skew_state {names scope} {
    set state {}
    foreach corner $::skew_corners {
        dict set state $corner names [skew_range $names $corner]
        dict set state $corner scope [skew_range $scope $corner]
    }
    return $state
}

proc skew_try {cell step corner} {
    set names [dict get $::below [$cell getName]]
    set parent [skew_parent $cell]
    set scope $names
    if {$parent ne "" && [dict exists $::below [$parent getName]]} {
        set scope [dict get $::below [$parent getName]]
    }
    set state [skew_state $names $scope]
    set slew_limit [expr {max($::skew_slew_limit, [skew_slew $scope])}]
    set changed 0
    while {1} {
        set old [[$cell getMaster] getName]
        set new [skew_size_step $old $step]
        if {$new eq "" || [$cell isDoNotTouch]} break
        replace_cell [$cell getName] $new
        set next [skew_state $names $scope]
        lassign [dict get $state $corner names] low high
        lassign [dict get $next $corner names] new_low new_high
        set gain [expr {$step > 0 ? $high - $new_high : $new_low - $low}]
        set bad [expr {$gain <= 0.001 || [skew_slew $scope] > $slew_limit}]
        foreach check $::skew_corners {
            set floor [expr {min([dict get $::window_low $check], [lindex [dict get $state $check scope] 0]) - 0.001}]
            set ceiling [expr {max([dict get $::window_high $check], [lindex [dict get $state $check scope] 1]) + 0.001}]
            lassign [dict get $next $check names] check_low check_high
            lassign [dict get $next $check scope] scope_low scope_high
            if {$step > 0 && $check_low < [dict get $::window_low $check]
                    || $step < 0 && $check_high > [dict get $::window_high $check]
                    || $scope_low < $floor || $scope_high > $ceiling} {
                set bad 1
            }
        }
        if {$bad} {
            replace_cell [$cell getName] $old
            break
        }
        puts [format "clock skew ECO: %s %s -> %s for %s, its %d registers %.3f-%.3f -> %.3f-%.3f ns" \
            [$cell getName] $old $new $corner [llength $names] $low $high $new_low $new_high]
        set state $next
        incr changed
        if {$step > 0 && $new_high <= [dict get $::window_high $corner]
                || $step < 0 && $new_low >= [dict get $::window_low $corner]} break
    }
    return $changed
}

# A leaf still early once it has its weakest driver, or one whose weaker
# driver would break the slew limit, takes a buffer ahead of its driver, or
# ahead of its parent where the leaf alone cannot take one. The step stands
# on the same terms as a resize, else the buffer goes again.
if {![info exists skew_inserted]} {
    set skew_inserted 0
}

# One buffer ahead of a cell, on its input pin; returns the buffer
proc skew_add_buffer {leaf input master} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$leaf getLocation] x y
    set name clock_skew_delay_$::skew_inserted
    set created [insert_buffer -buffer_cell $master -load_pins [list [$leaf getName]/[[$input getMTerm] getName]] \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $created]]
    if {$buffer eq "NULL"} {
        utl::error FLW 47 "the buffer inserted ahead of [$leaf getName] is not in the design"
    }
    incr ::skew_inserted
    return $buffer
}

proc skew_remove_buffer {buffer input old_net} {
    set net [[$buffer findITerm X] getNet]
    $input disconnect
    $input connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Each buffer kind from the least power to the most is tried; the first
# that brings the registers into the window without passing its top stands,
# else the one that came nearest (each buffer toggles at the clock rate:
# 155 of them added about 0.5 mW on route-69)
proc skew_insert {leaf corner} {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
        set input [$leaf findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [$leaf isDoNotTouch]} {
        return 0
    }
    set names [dict get $::below [$leaf getName]]
    set parent [skew_parent $leaf]
    set scope $names
    if {$parent ne "" && [dict exists $::below [$parent getName]]} {
        set scope [dict get $::below [$parent getName]]
    }
    set state [skew_state $names $scope]
    set slew_limit [expr {max($::skew_slew_limit, [skew_slew $scope])}]
    set old_net [$input getNet]
    lassign [dict get $state $corner names] low high
    set best ""
    set best_low $low
    foreach master $::skew_delay_cells {
        set buffer [skew_add_buffer $leaf $input $master]
        set next [skew_state $names $scope]
        lassign [dict get $next $corner names] new_low new_high
        set bad [expr {$new_low - $low <= 0.001 || [skew_slew $scope] > $slew_limit}]
        foreach check $::skew_corners {
            set floor [expr {min([dict get $::window_low $check], [lindex [dict get $state $check scope] 0]) - 0.005}]
            set ceiling [expr {max([dict get $::window_high $check], [lindex [dict get $state $check scope] 1]) + 0.001}]
            lassign [dict get $next $check names] check_low check_high
            lassign [dict get $next $check scope] scope_low scope_high
            if {$check_high > [dict get $::window_high $check] || $scope_low < $floor || $scope_high > $ceiling} {
                set bad 1
            }
        }
        skew_remove_buffer $buffer $input $old_net
        if {$bad} continue
        if {$new_low > $best_low} {
            set best $master
            set best_low $new_low
        }
        if {$new_low >= [dict get $::window_low $corner]} break
    }
    if {$best eq ""} {
        return 0
    }
    set buffer [skew_add_buffer $leaf $input $best]
    # The buffer drives a clock cell, so its output net is trunk: the double
    # width rule on Metal4 and Metal5, as the tree step gives the others
    set net [[$buffer findITerm X] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    clock_net_layers $net Metal4-Metal5
    # Ahead of a clock gate, the leaf net now drives the buffer and becomes
    # trunk as well (route-102)
    if {[$old_net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_trunk -net [$old_net getName]
        clock_net_layers $old_net Metal4-Metal5
    }
    puts [format "clock skew ECO: %s (%s) ahead of %s for %s, its %d registers %.3f-%.3f -> %.3f ns at least" \
        [$buffer getName] $best [$leaf getName] $corner [llength $names] $low $high $best_low]
    return 1
}

# Places and cells before the changes, and the router told to follow them
set places [eco_snapshot]

# Up to four passes: leaves after a window get stronger drivers, or their
# parents or grandparents do, and leaves before it weaker ones
set skew_changes 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set late_cells {}
    set early_cells {}
    dict for {name sink} $skew_sinks {
        set leaf [skew_driver [[lindex $sink 0] getNet]]
        if {$leaf eq ""} continue
        foreach corner $skew_corners {
            set latency [skew_latency $name $corner]
            if {$latency > [dict get $window_high $corner]} {
                dict set late_cells [$leaf getName] [list $leaf $corner]
            } elseif {$latency < [dict get $window_low $corner]} {
                dict set early_cells [$leaf getName] [list $leaf $corner]
            }
        }
    }
    set pass_changes 0
    dict for {name item} $late_cells {
        lassign $item cell corner
        for {set level 0} {$level < 3 && $cell ne ""} {incr level} {
            if {[skew_size_step [[$cell getMaster] getName] 1] ne ""} {
                incr pass_changes [skew_try $cell 1 $corner]
            }
            lassign [skew_range [dict get $below $name] $corner] low high
            if {$high <= [dict get $window_high $corner]} break
            set cell [skew_parent $cell]
        }
    }
    dict for {name item} $early_cells {
        lassign $item leaf corner
        incr pass_changes [skew_try $leaf -1 $corner]
        lassign [skew_range [dict get $below $name] $corner] low high
        if {$low >= [dict get $window_low $corner] || $::skew_round > $::env(CLOCK_SKEW_INSERT_ROUNDS)} continue
        set inserted [skew_insert $leaf $corner]
        set parent [skew_parent $leaf]
        if {!$inserted && $parent ne "" && [dict exists $below [$parent getName]]} {
            # Early siblings stand in each other's way: the branch above
            # takes the buffer instead
            set inserted [skew_insert $parent $corner]
        }
        incr pass_changes $inserted
    }
    incr skew_changes $pass_changes

    # Late registers that no step could mend set the top: the window then
    # reaches up to them, and its bottom rises to CLOCK_SKEW_SPAN below them
    foreach corner $skew_corners {
        lassign [skew_range [dict keys $skew_sinks] $corner] low high
        if {$high > [dict get $window_high $corner]} {
            dict set window_high $corner $high
            dict set window_low $corner [expr {max([dict get $window_low $corner], $high - $skew_span)}]
        }
    }
    set summary {}
    foreach corner $skew_corners {
        lassign [skew_range [dict keys $skew_sinks] $corner] low high
        append summary [format " %s %.3f-%.3f ns (skew %.3f)" $corner $low $high [expr {$high - $low}]]
    }
    puts [format "clock skew ECO: pass %d, %d steps; registers at%s; %d leaves late and %d early before it" \
        $pass $pass_changes $summary [dict size $late_cells] [dict size $early_cells]]
    if {!$pass_changes && $pass > 1} break
}
set skew_buffers 0
foreach inst [$block getInsts] {
    if {[string match clock_skew_delay_* [$inst getName]]} {
        incr skew_buffers
    }
}
puts "clock skew ECO: $skew_changes steps in all; $skew_buffers buffers ahead of clock cells"

# Legalize, and route again every net of a cell that is new, changed or moved
eco_reroute $places "clock skew ECO"
