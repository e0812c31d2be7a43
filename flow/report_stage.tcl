# Timing, clock arrival and area of one layout stage, in both modes at both corners

set stage $::env(STAGE)
set results $::env(FLOW_RESULTS)
set out [open $::env(STAGE_REPORTS)/$stage.txt w]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

# Libraries of both corners
define_corners slow fast
dict for {corner suffixes} $corners {
    lassign $suffixes cells macros
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
    foreach sram $srams {
        lappend files $kit/sg13g2_sram/lib/${sram}_$macros.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    set ::env([string toupper $corner]_LIB_FILES) $files
}
read_db $results/$stage.odb
source $platform/setRC.tcl
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
source flow/via_resistance.tcl
source flow/modes.tcl

set routed [expr {$stage in {5_route 6_final}}]
if {$routed} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(STAGE_REPORTS)/$stage.spef

    # Maximum RC at slow and minimum RC at fast
    # The kit's rules hold one nominal model, and sign-off scales its
    # capacitance by 1.12 and 0.88 for the two corners. The same copies are
    # read here, one for each corner of both modes, so that hold at fast is not read on
    # nominal wires.
    set nominal [read [open $::env(STAGE_REPORTS)/$stage.spef]]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy $::env(STAGE_REPORTS)/${stage}_$corner.spef
        set file [open $copy w]
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 30 "$stage.spef has no *C_UNIT 1 PF line to scale"
        }
        puts -nonewline $file $scaled
        close $file
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $copy
        }
    }
    unset nominal
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

puts $out "$stage"
puts $out [format "%-6s %-5s %9s %9s %9s %9s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach scene [sta::scenes] {
    set mode [sta::scene_mode_name $scene]
    set corner [string map {shift_ {}} [$scene name]]
    puts $out [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Clock arrival and area
foreach clock {clk_core clk_ring} {
    puts $out [format "mean arrival %s: %.3f ns slow, %.3f ns fast" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
with_output_to_variable area { report_design_area }
puts $out [string trim $area]
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $out "limits: [expr {[string length [string trim $violations]] ? $violations : {no slew, capacitance or fanout violation}}]"

# Congestion after global routing and violations after detailed routing, from the stage logs
proc last_lines {file pattern {after 0}} {
    if {![file exists $file]} {
        return "no log $file"
    }
    set lines [split [read [open $file]] "\n"]
    set found [lsearch -all -regexp $lines $pattern]
    if {![llength $found]} {
        return "nothing matches $pattern in $file"
    }
    set first [lindex $found end]
    join [lrange $lines $first [expr {$first + $after}]] "\n"
}
set logs [string map {/results/ /logs/} $results]
if {$stage eq "5_1_grt"} {
    puts $out "\n[last_lines $logs/5_1_grt.log {GRT-0096} 9]"
    puts $out [last_lines $logs/5_1_grt.log {GRT-9010}]
    puts $out [last_lines $logs/5_1_grt.log {GRT-9011}]
} elseif {$routed} {
    puts $out "\n[last_lines $logs/5_2_route.log {Number of violations}]"
    puts $out [last_lines $logs/5_2_route.log {ANT-0002}]
}

# Worst paths of each mode
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable paths { report_checks -path_delay min_max -format end -group_path_count 3 }
    puts $out "\nworst $mode endpoints\n$paths"
}
close $out
puts [read [open $::env(STAGE_REPORTS)/$stage.txt]]
