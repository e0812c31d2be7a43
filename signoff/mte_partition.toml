# Recorder-MTE partition: macros, decks, modes, port budgets, crossings and
# scan, shared by the base layout and its metal-only changes

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets beyond the functional ones
# Scan ports take 40% of the period at either end, for the tester and the
# top's test wiring. In shift mode the functional ports keep their
# functional budgets, which are tighter than the tester's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.47]
output_ns = [0.0, 3.47]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "shm_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# The chip top drives every pin from a repeater at the boundary, and each
# output sees such a repeater and about 40 um of wire.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Reset synchronizers
# In shift mode test_mode bypasses them, and the tester moves the reset pins
# on its own edge with an input delay like any scan input.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the reset pins on its own edge, timed as scan inputs"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_rring_node.config_req"]
to = ["u_rring_core.u_config_req_sync.stage1"]
reason = "four-phase config request, a level from a clk_ring flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_rring_node.status_ack"]
to = ["u_rring_core.u_status_ack_sync.stage1"]
reason = "four-phase status acknowledge, a level from a clk_ring flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_rring_node.ring_ready"]
to = ["u_rring_core.u_ring_ready_sync.stage1"]
reason = "ring node out of reset, a level from a clk_ring flop"

[[crossing]]
scheme = "qualified"
from = ["u_rring_node.config_addr", "u_rring_node.config_data"]
to = ["u_rring_core.config_held_addr", "u_rring_core.config_held_data"]
reason = "config word held by the ring until the acknowledge returns, loaded by the core only while the synchronized request is high"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_rring_core.config_ack"]
to = ["u_rring_node.u_config_ack_sync.stage1"]
reason = "four-phase config acknowledge, a level from a clk_core flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_rring_core.status_req"]
to = ["u_rring_node.u_status_req_sync.stage1"]
reason = "four-phase status request, a level from a clk_core flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_rring_core.core_ready"]
to = ["u_rring_node.u_core_ready_sync.stage1"]
reason = "core out of reset, a level from a clk_core flop"

[[crossing]]
scheme = "qualified"
from = ["u_rring_core.status_addr", "u_rring_core.status_data"]
to = ["u_rring_node.status_held_addr", "u_rring_node.status_held_data"]
reason = "status word held by the core until the acknowledge returns, loaded by the ring only while the synchronized request is high"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_ring"
