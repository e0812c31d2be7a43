# Worst paths between clk_core and clk_ring: in func mode the max delays that set_max_delay
# bounds (PATH_DELAY max), in shift mode, where both clocks come from one tester edge, the hold
# paths (PATH_DELAY min), which depend on the clk_ring pad's delay

source flow/corner_timing.tcl

set side [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max"}]
set suffix [expr {$side eq "max" ? "" : "_$side"}]
foreach {from to} {clk_ring clk_core clk_core clk_ring} {
    with_output_to_variable paths {
        report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -group_path_count $::env(PATH_COUNT) \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
    }
    if {![regexp {slack} $paths]} {
        utl::error FLW 64 "no timed path from $from to $to"
    }
    set file $::env(CROSSING_DIR)/${from}_to_$to$suffix.rpt
    set out [open $file w]
    puts $out $paths
    close $out
    puts "crossings: $from to $to written to $file"
}
