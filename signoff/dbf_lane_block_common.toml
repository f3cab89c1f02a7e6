# Everything of the lane block sign-off but its power window, shared by signoff/dbf_lane_block.toml
# and the blanking-share analysis signoff/dbf_lane_block_mean.toml

# Functional mode at 1.41 GHz
[[mode]]
name = "func"
sdc = ["constraints/dbf_lane_block_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/dbf_lane_block_shift.sdc"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low"

# Port budgets at the lane's edge, from the top's placed timing
# The constraints give each its reason. The taps have a budget for each bit, of which bit 0 has the least.
[[timing.port]]
name = "taps*"
input_ns = [0.0, 0.181]

[[timing.port]]
name = "centre_copies*"
input_ns = [0.0, 0.096]

[[timing.port]]
name = "centre_table*"
input_ns = [0.0, 0.483]

[[timing.port]]
name = "result*"
output_ns = [0.0, 0.502]

# Scan chain ends in functional mode, where the chains stay idle
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.14]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

# Scan shift at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Drivers and loads at every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The top's 8K120 workload gives the activity for power
[power]
workload = "test=workload_8k120"

[files]
synth = "build/dbf_lane_block/synth/dbf_lane_block.v"
def = "build/dbf_lane_block/final/dbf_lane_block.def"
gds = "build/dbf_lane_block/final/dbf_lane_block.gds"
