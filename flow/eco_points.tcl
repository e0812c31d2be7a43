# Worst path through every ECO cell listed in ECO_POINTS, at the loaded
# corner and mode: setup at slow, hold at fast

set side [expr {$corner eq "slow" ? "max" : "min"}]
set mode $::env(MODE)

set handle [open $::env(ECO_POINTS)]
set points {}
foreach line [split [read $handle] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend points [split $line " "]
    }
}
close $handle
if {![llength $points]} {
    utl::error FLW 112 "no ECO cell listed in $::env(ECO_POINTS)"
}

set table [open $::env(ECO_TIMING_TABLE) w]
puts $table "# Written by flow/eco_points.tcl: point, kind, mode, corner, check, slack in ns, startpoint, endpoint"
set worst {}
foreach point $points {
    lassign $point kind inst pin
    switch -- $kind {
        logic {
            set searches [list through [list -through [get_pins $inst/$pin]]]
        }
        register {
            set searches [list to [list -to [get_pins $inst/D]] from [list -from [get_pins $inst/CLK]]]
        }
        default {
            utl::error FLW 113 "unknown ECO point: $point"
        }
    }
    foreach {label arguments} $searches {
        set paths [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts $table [join [list $inst/$pin $label $mode $corner $side none - -] \t]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts $table [join [list [expr {$pin eq "" ? $inst : "$inst/$pin"}] $label $mode $corner $side \
            [format %.4f $slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]] \t]
        lappend worst [list $slack $arguments]
    }
}
close $table

# The five worst paths in full
set report [open $::env(ECO_TIMING_REPORT) w]
foreach item [lrange [lsort -real -index 0 $worst] 0 4] {
    with_output_to_variable text {
        report_checks -path_delay $side {*}[lindex $item 1] -format full_clock_expanded -fields {slew cap fanout} -digits 4
    }
    puts $report $text
}
close $report
puts "ECO timing: [llength $points] points in $mode at $corner"
