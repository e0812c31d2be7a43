# Worst path through every cell of an ECO patch, in one mode at one corner, on extracted wires

source flow/corner_timing.tcl
source flow/eco_points.tcl
