# Mode constraints ahead of the tree builder

# The placed SDC was written before the scan chains existed, so it lacks the
# lockup latch exceptions, and the tree builder would delay clk_ring for hold
# on scan paths that the mode constraints cut. The func constraints are read
# again, with the clocks still ideal.
read_sdc -mode func constraints/func.sdc

# Spare clock gates
# The spare gates stay out of the tree builder's sinks: with them and their
# registers as sinks, the tree came out about 0.26 ns deeper and 1.3 mW
# dearer (route-91, route-94). Their clock pins join the built tree in
# flow/post_cts.tcl.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_slgcp_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
}
