# Pins by side, each group beside the logic that it serves

source flow/plan.tcl

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    lsort -dictionary $names
}

set bands [plan::bands]
lassign [plan::corridor_x] corridor_left corridor_right

# West: RF front end beside the sample ring, clk_core and rst_core_n mid-transform
lassign [dict get $bands sample] low high
set_io_pin_constraint -pin_names [port_names {rf_*}] -region left:$low-$high
lassign [dict get $bands transform] low high
set middle [expr {($low + $high) / 2}]
set_io_pin_constraint -pin_names rst_core_n -region left:[expr {$middle - 20}]-[expr {$middle + 20}]

# The clk_core trunk leaves its pin on Metal5 at the trunk width. On a
# Metal3 pin the router narrowed the first 10 um of the trunk to reach it.
lassign [plan::die] die_left
place_pin -pin_name clk_core -layer Metal5 -location [list $die_left $middle] -pin_size {2.0 0.4} -force_to_die_boundary

# East: modem DSP and register ring in the south band
lassign [dict get $bands south] low high
set_io_pin_constraint -pin_names [port_names {dsp_* ring_* clk_ring rst_ring_n}] -region right:$low-$high

# North and south: the through bus over its corridor, bits in the same order at both ends
# The channel estimates stand west of the corridor on the south edge, so the
# shm_out pins start at the corridor and spread east. Pins beside that macro
# left their wires one way out, along the die edge.
set low [expr {$corridor_left - 60}]
set high [expr {$corridor_right + 60}]
set_io_pin_constraint -pin_names [port_names shm_in_*] -region top:$low-$high
set_io_pin_constraint -pin_names [port_names shm_in_*] -group -order
set high [expr {$corridor_right + 120}]
set_io_pin_constraint -pin_names [port_names shm_out_*] -region bottom:$corridor_left-$high
set_io_pin_constraint -pin_names [port_names shm_out_*] -group -order

# South: scan and test controls east of the bus
set low [expr {$high + 20}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:$low-[expr {$low + 100}]
