include = ["signoff/dbf_lane_block.limits.toml", "signoff/dbf_lane_block_common.toml"]
design = "designs/dbf_lane_block_chroma.json"
name = "dbf_lane_block-chroma"

# Analysis only, never released: the lane's power and IR drop with the activity of chroma lane 0 (Cb)
# The sign-off counts every lane copy at the power of luma lane 0, the copy that its design names.
# The window is signoff/dbf_lane_block.toml's.
[power]
from_ns = 9106.396
to_ns = 11273.100
