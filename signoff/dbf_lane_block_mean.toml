include = ["signoff/dbf_lane_block.limits.toml", "signoff/dbf_lane_block_common.toml"]
design = "designs/dbf_lane_block.json"
name = "dbf_lane_block-mean"

# Analysis only, never released: the lane's 8K120 mean power, in the window of
# signoff/dbf8k_top_mean.toml (cycles 12844 to 16761, video beats in 78% of the cycles)
[power]
from_ns = 9106.396
to_ns = 11884.258
