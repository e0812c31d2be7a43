# Mode constraints ahead of the tree builder

# The placed SDC was written before the scan chains existed, so it lacks the
# lockup latch exceptions, and the tree builder would delay clk_ring for hold
# on scan paths that the mode constraints cut. The func constraints are read
# again, with the clocks still ideal.
read_sdc -mode func constraints/func.sdc
