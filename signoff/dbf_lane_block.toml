include = "signoff/dbf_lane_block.limits.toml"
design = "designs/dbf_lane_block.json"

# The lane's share of the static IR drop, from its supply pins to its cells
# The locked limit of 3% stays in [limits], which takes no second value, so the share is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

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

# The top's 8K120 workload gives the activity for power
[power]
workload = "test=workload_8k120"

[files]
synth = "build/dbf_lane_block/synth/dbf_lane_block.v"
def = "build/dbf_lane_block/final/dbf_lane_block.def"
gds = "build/dbf_lane_block/final/dbf_lane_block.gds"
