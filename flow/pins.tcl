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
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region left:[expr {$middle - 20}]-[expr {$middle + 20}]

# East: modem DSP and register ring in the south band
lassign [dict get $bands south] low high
set_io_pin_constraint -pin_names [port_names {dsp_* ring_* clk_ring rst_ring_n}] -region right:$low-$high

# North and south: the through bus over its corridor, bits in the same order at both ends
set low [expr {$corridor_left - 60}]
set high [expr {$corridor_right + 60}]
set_io_pin_constraint -pin_names [port_names shm_in_*] -region top:$low-$high
set_io_pin_constraint -pin_names [port_names shm_in_*] -group -order
set_io_pin_constraint -pin_names [port_names shm_out_*] -region bottom:$low-$high
set_io_pin_constraint -pin_names [port_names shm_out_*] -group -order

# South: scan and test controls east of the bus
set low [expr {$corridor_right + 80}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:$low-[expr {$low + 100}]
