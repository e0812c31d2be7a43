# Scan shift and capture at 25 MHz, both clocks from the same tester edge

# clk_core from the tester
create_clock -name clk_core -period 40 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring from the tester
create_clock -name clk_ring -period 40 [get_ports clk_ring]
set_clock_uncertainty -setup 0.8 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Test controls
# Test mode bypasses the reset synchronizers. scan_en stays free, so that
# both shift and the capture cycle are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Scan ports
# The tester and the top's test wiring take 40% of the period at either end
# of a scan path, here 16 ns.
set_input_delay {*}$core_edge -max 16 [get_ports {scan_in scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$core_edge -max 16 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]

# Resets
# With test_mode high the reset pins drive every flop of their domain, and the
# tester moves them on its own edge like any other scan input.
set_input_delay {*}$core_edge -max 16 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge -max 16 [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0 [get_ports rst_ring_n]
