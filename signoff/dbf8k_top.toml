include = "signoff/dbf8k_top.limits.toml"
design = "designs/dbf8k_top.json"
patience = 3

# The top's share of the static IR drop, to the lane blocks' supply pins
# The locked limit of 3% stays in [limits], which takes no second value, so the share is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Functional mode at 1.41 GHz
[[mode]]
name = "func"
sdc = ["constraints/dbf8k_top_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/dbf8k_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# The hardened lane, from the views of its routed layout
[[macro]]
name = "dbf_lane_block"
lef = "build/dbf_lane_block/views/dbf_lane_block.lef"
gds = "build/dbf_lane_block/views/dbf_lane_block.gds"
lib = { slow = "build/dbf_lane_block/views/dbf_lane_block_ss.lib", typical = "build/dbf_lane_block/views/dbf_lane_block_tt.lib", fast = "build/dbf_lane_block/views/dbf_lane_block_ff.lib" }

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low"

# Scan chain ends in functional mode, budgeted as the stream ports beside them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]

# Scan shift at 100 MHz, with the stream ports and reset at their functional budgets
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.284]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

# The 8K120 workload gives the activity for power
[power]
workload = "test=workload_8k120"

[files]
synth = "build/dbf8k_top/synth/dbf8k_top.v"
def = "build/dbf8k_top/final/dbf8k_top.def"
gds = "build/dbf8k_top/final/dbf8k_top.gds"
