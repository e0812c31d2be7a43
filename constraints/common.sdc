# Constraints shared by the functional and the shift mode

# Clock arrivals
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade
source build/grade/derate.sdc
source build/grade/transition.sdc

# Boundary
# The chip top drives every pin from a flop or repeater placed at the
# boundary, which buf_4 stands for. Each output sees such a repeater's input
# and about 40 um of wire, 10 fF together.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# RF front end, west
set_input_delay {*}$core_edge -max 3.5 [get_ports {rf_iq rf_iq_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {rf_iq rf_iq_valid}]
set_output_delay {*}$core_edge -max 3.5 [get_ports {rf_freq_word rf_timing_adjust rf_timing_adjust_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {rf_freq_word rf_timing_adjust rf_timing_adjust_valid}]

# Modem DSP, east
set_input_delay {*}$core_edge -max 4.5 [get_ports {dsp_report_ready dsp_wake dsp_sleep_count}]
set_input_delay {*}$core_edge -min 0 [get_ports {dsp_report_ready dsp_wake dsp_sleep_count}]
set_output_delay {*}$core_edge -max 4.5 [get_ports {dsp_report_data dsp_report_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {dsp_report_data dsp_report_valid}]

# Register ring, east
set_input_delay {*}$ring_edge -max 12 [get_ports {ring_in_data ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data ring_in_valid}]
set_output_delay {*}$ring_edge -max 12 [get_ports {ring_out_data ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data ring_out_valid}]

# Shared-memory bus, north in and south out
set_input_delay {*}$core_edge -max 4.3 [get_ports shm_in_*]
set_input_delay {*}$core_edge -min 0 [get_ports shm_in_*]
set_output_delay {*}$core_edge -max 4.3 [get_ports shm_out_*]
set_output_delay {*}$core_edge -min 0 [get_ports shm_out_*]
