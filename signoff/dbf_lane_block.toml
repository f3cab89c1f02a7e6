include = ["signoff/dbf_lane_block.limits.toml", "signoff/dbf_lane_block_common.toml"]
design = "designs/dbf_lane_block.json"

# Power window: the sustained 8K120 stream of workload_8k120, as in signoff/dbf8k_top.toml
# Output lines 0 to 15 of the frame, from the first output beat (cycle 12844) to the last (cycle
# 15899), while the line buffer is full and every line gives output: 9106.396 ns to 11273.100 ns.
# scripts/power_windows.py derives these bounds from tests/cases/8k120/workload_8k120.expect.hex.
[power]
from_ns = 9106.396
to_ns = 11273.100
