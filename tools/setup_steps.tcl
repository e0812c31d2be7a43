# Setup repair in steps towards its aim
#
# laypnr's repair_timing spends least where the worst end misses the aim by
# more than 4% of the period (RSZ-9962, "not closed at higher prices"). On
# the wide derivative a tree that left -0.28 ns against the aim of 0.5 ns
# kept -0.28 ns through the repair after the tree (route-120). Each step
# therefore aims at most SETUP_STEP ns above the worst slack that the step
# before reached, and the last one at the aim itself.
proc repair_setup_in_steps {aim} {
    set step $::env(SETUP_STEP)
    for {set round 1} {$round <= 4} {incr round} {
        set worst [sta::worst_slack -max]
        if {$aim - $worst <= $step} {
            break
        }
        puts "setup steps: round $round, worst slack [format %.3f $worst] ns, aim [format %.3f [expr {$worst + $step}]] ns"
        set ::env(SETUP_SLACK_MARGIN) [expr {$worst + $step}]
        repair_timing_helper
        if {[sta::worst_slack -max] <= $worst + 0.01} {
            break
        }
    }
    set ::env(SETUP_SLACK_MARGIN) $aim
    repair_timing_helper
}
