# Worst paths between clk_core and clk_ring, which set_max_delay bounds

source flow/corner_timing.tcl

foreach {from to} {clk_ring clk_core clk_core clk_ring} {
    with_output_to_variable paths {
        report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count $::env(PATH_COUNT) \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
    }
    if {![regexp {slack} $paths]} {
        utl::error FLW 64 "no timed path from $from to $to"
    }
    set file $::env(CROSSING_DIR)/${from}_to_$to.rpt
    set out [open $file w]
    puts $out $paths
    close $out
    puts "crossings: $from to $to written to $file"
}
