# Functional mode: clk_core and clk_ring asynchronous

# clk_core, 115.2 MHz from the modem PLL
create_clock -name clk_core -period 8.6806 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring, 38.4 MHz from the reference oscillator
create_clock -name clk_ring -period 26.0417 [get_ports clk_ring]
set_clock_uncertainty -setup 0.8 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Test controls
# Functional operation holds scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Scan ports
# The tester and the top's test wiring take 40% of the clk_core period at
# either end of a scan path, here 3.47 ns. Chains start and end on clk_core.
set_input_delay {*}$core_edge -max 3.47 [get_ports scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in]
set_output_delay {*}$core_edge -max 3.47 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]

# Crossings
# Every path from one clock to the other ends in a synchronizer's first stage
# or in a held word that a synchronized request qualifies. One clk_core period
# bounds each such path, so a held word settles at least a period before the
# request that qualifies it leaves its synchronizer.
set crossing_bound 8.68

# Ring to core synchronizers
# Config request, ring ready and status acknowledge are levels from clk_ring flops.
# Hold is cut because the two clocks have no phase relation.
set ring_to_core_sync [get_pins {*u_config_req_sync.stage1*/D *u_ring_ready_sync.stage1*/D *u_status_ack_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core_sync
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core_sync

# Ring to core held config word
# The core loads address and data only once the synchronized request is high,
# and the ring holds them until the acknowledge returns. Hold is cut as above.
set config_word [get_pins {*config_held_addr*/D *config_held_data*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to $config_word
set_false_path -hold -from [get_clocks clk_ring] -to $config_word

# Core to ring synchronizers
# Config acknowledge, core ready and status request are levels from clk_core flops.
# Hold is cut because the two clocks have no phase relation.
set core_to_ring_sync [get_pins {*u_config_ack_sync.stage1*/D *u_core_ready_sync.stage1*/D *u_status_req_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring_sync

# Core to ring held status word
# The ring node loads it only once the synchronized status request is high.
# Hold is cut as above.
set status_word [get_pins {*status_held_addr*/D *status_held_data*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $status_word
set_false_path -hold -from [get_clocks clk_core] -to $status_word

# Resets
# Each reset pin asserts asynchronously and reaches only the two flops of its
# own reset synchronizer while test_mode is 0. A zero delay on its own clock
# keeps the pin constrained, the bound keeps its wire short, and removal is
# cut because the pin has no phase relation to that clock.
set_input_delay 0 {*}$core_edge [get_ports rst_core_n]
set_input_delay 0 {*}$ring_edge [get_ports rst_ring_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Scan lockup latches
# Lockup latches carry only scan data from one domain to the other. Liberty
# times the scan data pins whatever scan_en holds, so these paths are bounded
# like the crossings above. The latches exist once the chains are stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay $crossing_bound -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
