# Port timing of the routed block, or of its timing model in a wrapper, at one corner

set side $::env(SIDE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Design
# The block is read flat with its corner's libraries and wires. The model
# stands as one instance in a wrapper that has the block's ports and
# nothing else, so every delay outside the instance is zero.
if {$side eq "block"} {
    lassign [dict get $corners $corner] cells macros
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
    }
    read_db $::env(FINAL_DIR)/mte.odb
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
    read_liberty $::env(LIBERTY)
    set handle [open $::env(NETLIST)]
    set names {}
    set declarations {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $handle
    if {![llength $names]} {
        error "no port declarations in $::env(NETLIST)"
    }
    set wrapper $::env(OUT).wrapper.v
    set handle [open $wrapper w]
    puts $handle "module mte_wrapper ([join $names {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  mte u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design mte_wrapper
}

# Constraints
# The boundary constraints give both sides the same clocks, port delays,
# loads and case values. ::clock_tree_built stays unset, so the port delays
# count from the clock's edge at the pin.
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
if {$side eq "block"} {
    read_spef $::env(SPEF)
}

# Ports
# Each row gives a time at the block's pin against the clock's edge at
# its clock pin, the worst over the paths of one check and one clock:
# setup and recovery as the latest arrival that meets them, hold and
# removal as the earliest, and clock to output at its latest and earliest.
# PathEnd methods answer in seconds.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set handle [open $::env(OUT) w]
puts $handle "port\tcheck\tclock\tvalue_ns\tslack_ns\tpath_end"
foreach port [lsort [lmap pin [all_inputs -no_clocks] {get_name $pin}]] {
    foreach clock $clocks {
        foreach delay {max min} {
            foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay] {
                set points [get_property $end points]
                set path [expr {([$end data_arrival_time] * 1e9) - [get_property [lindex $points 0] arrival]}]
                set latency [expr {[$end target_clk_delay] * 1e9}]
                set margin [expr {[$end margin] * 1e9}]
                if {$delay eq "max"} {
                    set value [expr {$path - $latency + $margin}]
                } else {
                    set value [expr {$latency + $margin - $path}]
                }
                puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $port [$end check_role] $clock \
                    $value [get_property $end slack] [get_full_name [get_property $end endpoint]]]
            }
        }
    }
}
# Searching from each clock took half a minute a session, so an output's
# paths are found from the port back, and the worst of each launching
# clock is kept.
foreach port [lsort [lmap pin [all_outputs] {get_name $pin}]] {
    foreach delay {max min} {
        set worst {}
        foreach end [find_timing_paths -to [get_ports $port] -path_delay $delay \
                -group_path_count 100 -endpoint_path_count 100] {
            set clock [get_name [get_property $end startpoint_clock]]
            if {![dict exists $worst $clock]} {
                dict set worst $clock $end
            }
        }
        dict for {clock end} $worst {
            set value [expr {[$end data_arrival_time] * 1e9}]
            puts $handle [format "%s\tclock to output %s\t%s\t%.4f\t%.4f\t%s" $port $delay $clock \
                $value [get_property $end slack] [get_full_name [get_property $end startpoint]]]
        }
    }
}
close $handle

# Clock latency of the block, for the notes on the model's clock tree paths
if {$side eq "block"} {
    report_clock_latency
}
