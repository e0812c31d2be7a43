# Enable timing of every clock gate: worst setup and hold at each gate

source flow/corner_timing.tcl

set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend enables [get_pins [get_full_name [get_cells [$inst getName]]]/GATE]
    }
}
if {![llength $enables]} {
    utl::error FLW 70 "no clock gate in the design"
}

set summary [open $::env(GATING_DIR)/gating_$::env(MODE)_$::env(CORNER).tsv w]
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $enables -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] != [llength $enables]} {
        utl::error FLW 71 "[llength $ends] of [llength $enables] gate enables are timed ($side)"
    }
    foreach end $ends {
        puts $summary [join [list $side [format %.4f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
    with_output_to_variable paths {
        report_checks -path_delay $side -to $enables -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 4
    }
    set file $::env(GATING_DIR)/gating_$::env(MODE)_$::env(CORNER)_$side.rpt
    set out [open $file w]
    puts $out $paths
    close $out
}
close $summary
puts "gating: [llength $enables] gate enables timed in $::env(MODE) at $::env(CORNER)"
