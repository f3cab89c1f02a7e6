# Everything of the 8K120 top sign-off but its power window, shared by signoff/dbf8k_top.toml and
# the blanking-share analysis signoff/dbf8k_top_mean.toml
design = "designs/dbf8k_top.json"
patience = 3

# The top's build folder, and the lane's sign-off run, whose power each lane copy counts with
[vars]
top_build = "build/dbf8k_top"
lane_run = "dbf_lane_block.full"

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
report = "build/signoff/$lane_run/report.json"

# Scan chains are stitched after global placement
# The lane blocks' scan inputs join the chains at the same stage, and the RTL ties them low, so they are
# held low for the comparison.
[[inserted]]
hold = { scan_en = 0, "u_luma_lane*.u_lane/scan_in*" = 0, "u_chroma_lane*.u_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out and the lane blocks' scan inputs low"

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
# Supply feed points for IR analysis, on the M9 straps under the chip's bumps
# The bumps are 16 um squares at a 50 um pitch for each rail, VDD from (25, 25) um and VSS from
# (50, 25) um. scripts/bump_sources.py writes these lists from the final DEF.
[power]
workload = "test=workload_8k120"
sources.VDD = [
    ["M9", 18.700, 19.000],
    ["M9", 18.700, 23.000],
    ["M9", 18.700, 27.000],
    ["M9", 18.700, 31.000],
    ["M9", 31.200, 19.000],
    ["M9", 31.200, 23.000],
    ["M9", 31.200, 27.000],
    ["M9", 31.200, 31.000],
    ["M9", 68.700, 19.000],
    ["M9", 68.700, 23.000],
    ["M9", 68.700, 27.000],
    ["M9", 68.700, 31.000],
    ["M9", 81.200, 19.000],
    ["M9", 81.200, 23.000],
    ["M9", 81.200, 27.000],
    ["M9", 81.200, 31.000],
    ["M9", 118.700, 19.000],
    ["M9", 118.700, 23.000],
    ["M9", 118.700, 27.000],
    ["M9", 118.700, 31.000],
    ["M9", 131.200, 19.000],
    ["M9", 131.200, 23.000],
    ["M9", 131.200, 27.000],
    ["M9", 131.200, 31.000],
    ["M9", 168.700, 19.000],
    ["M9", 168.700, 23.000],
    ["M9", 168.700, 27.000],
    ["M9", 168.700, 31.000],
    ["M9", 181.200, 19.000],
    ["M9", 181.200, 23.000],
    ["M9", 181.200, 27.000],
    ["M9", 181.200, 31.000],
    ["M9", 218.700, 19.000],
    ["M9", 218.700, 23.000],
    ["M9", 218.700, 27.000],
    ["M9", 218.700, 31.000],
    ["M9", 231.200, 19.000],
    ["M9", 231.200, 23.000],
    ["M9", 231.200, 27.000],
    ["M9", 231.200, 31.000],
    ["M9", 268.700, 19.000],
    ["M9", 268.700, 23.000],
    ["M9", 268.700, 27.000],
    ["M9", 268.700, 31.000],
    ["M9", 281.200, 19.000],
    ["M9", 281.200, 23.000],
    ["M9", 281.200, 27.000],
    ["M9", 281.200, 31.000],
    ["M9", 318.700, 19.000],
    ["M9", 318.700, 23.000],
    ["M9", 318.700, 27.000],
    ["M9", 318.700, 31.000],
    ["M9", 331.200, 19.000],
    ["M9", 331.200, 23.000],
    ["M9", 331.200, 27.000],
    ["M9", 331.200, 31.000],
    ["M9", 368.700, 19.000],
    ["M9", 368.700, 23.000],
    ["M9", 368.700, 27.000],
    ["M9", 368.700, 31.000],
    ["M9", 381.200, 19.000],
    ["M9", 381.200, 23.000],
    ["M9", 381.200, 27.000],
    ["M9", 381.200, 31.000],
    ["M9", 18.700, 69.000],
    ["M9", 18.700, 73.000],
    ["M9", 18.700, 77.000],
    ["M9", 18.700, 81.000],
    ["M9", 31.200, 69.000],
    ["M9", 31.200, 73.000],
    ["M9", 31.200, 77.000],
    ["M9", 31.200, 81.000],
    ["M9", 68.700, 69.000],
    ["M9", 68.700, 73.000],
    ["M9", 68.700, 77.000],
    ["M9", 68.700, 81.000],
    ["M9", 81.200, 69.000],
    ["M9", 81.200, 73.000],
    ["M9", 81.200, 77.000],
    ["M9", 81.200, 81.000],
    ["M9", 118.700, 69.000],
    ["M9", 118.700, 73.000],
    ["M9", 118.700, 77.000],
    ["M9", 118.700, 81.000],
    ["M9", 131.200, 69.000],
    ["M9", 131.200, 73.000],
    ["M9", 131.200, 77.000],
    ["M9", 131.200, 81.000],
    ["M9", 168.700, 69.000],
    ["M9", 168.700, 73.000],
    ["M9", 168.700, 77.000],
    ["M9", 168.700, 81.000],
    ["M9", 181.200, 69.000],
    ["M9", 181.200, 73.000],
    ["M9", 181.200, 77.000],
    ["M9", 181.200, 81.000],
    ["M9", 218.700, 69.000],
    ["M9", 218.700, 73.000],
    ["M9", 218.700, 77.000],
    ["M9", 218.700, 81.000],
    ["M9", 231.200, 69.000],
    ["M9", 231.200, 73.000],
    ["M9", 231.200, 77.000],
    ["M9", 231.200, 81.000],
    ["M9", 268.700, 69.000],
    ["M9", 268.700, 73.000],
    ["M9", 268.700, 77.000],
    ["M9", 268.700, 81.000],
    ["M9", 281.200, 69.000],
    ["M9", 281.200, 73.000],
    ["M9", 281.200, 77.000],
    ["M9", 281.200, 81.000],
    ["M9", 318.700, 69.000],
    ["M9", 318.700, 73.000],
    ["M9", 318.700, 77.000],
    ["M9", 318.700, 81.000],
    ["M9", 331.200, 69.000],
    ["M9", 331.200, 73.000],
    ["M9", 331.200, 77.000],
    ["M9", 331.200, 81.000],
    ["M9", 368.700, 69.000],
    ["M9", 368.700, 73.000],
    ["M9", 368.700, 77.000],
    ["M9", 368.700, 81.000],
    ["M9", 381.200, 69.000],
    ["M9", 381.200, 73.000],
    ["M9", 381.200, 77.000],
    ["M9", 381.200, 81.000],
    ["M9", 18.700, 119.000],
    ["M9", 18.700, 123.000],
    ["M9", 18.700, 127.000],
    ["M9", 18.700, 131.000],
    ["M9", 31.200, 119.000],
    ["M9", 31.200, 123.000],
    ["M9", 31.200, 127.000],
    ["M9", 31.200, 131.000],
    ["M9", 68.700, 119.000],
    ["M9", 68.700, 123.000],
    ["M9", 68.700, 127.000],
    ["M9", 68.700, 131.000],
    ["M9", 81.200, 119.000],
    ["M9", 81.200, 123.000],
    ["M9", 81.200, 127.000],
    ["M9", 81.200, 131.000],
    ["M9", 118.700, 119.000],
    ["M9", 118.700, 123.000],
    ["M9", 118.700, 127.000],
    ["M9", 118.700, 131.000],
    ["M9", 131.200, 119.000],
    ["M9", 131.200, 123.000],
    ["M9", 131.200, 127.000],
    ["M9", 131.200, 131.000],
    ["M9", 168.700, 119.000],
    ["M9", 168.700, 123.000],
    ["M9", 168.700, 127.000],
    ["M9", 168.700, 131.000],
    ["M9", 181.200, 119.000],
    ["M9", 181.200, 123.000],
    ["M9", 181.200, 127.000],
    ["M9", 181.200, 131.000],
    ["M9", 218.700, 119.000],
    ["M9", 218.700, 123.000],
    ["M9", 218.700, 127.000],
    ["M9", 218.700, 131.000],
    ["M9", 231.200, 119.000],
    ["M9", 231.200, 123.000],
    ["M9", 231.200, 127.000],
    ["M9", 231.200, 131.000],
    ["M9", 268.700, 119.000],
    ["M9", 268.700, 123.000],
    ["M9", 268.700, 127.000],
    ["M9", 268.700, 131.000],
    ["M9", 281.200, 119.000],
    ["M9", 281.200, 123.000],
    ["M9", 281.200, 127.000],
    ["M9", 281.200, 131.000],
    ["M9", 318.700, 119.000],
    ["M9", 318.700, 123.000],
    ["M9", 318.700, 127.000],
    ["M9", 318.700, 131.000],
    ["M9", 331.200, 119.000],
    ["M9", 331.200, 123.000],
    ["M9", 331.200, 127.000],
    ["M9", 331.200, 131.000],
    ["M9", 368.700, 119.000],
    ["M9", 368.700, 123.000],
    ["M9", 368.700, 127.000],
    ["M9", 368.700, 131.000],
    ["M9", 381.200, 119.000],
    ["M9", 381.200, 123.000],
    ["M9", 381.200, 127.000],
    ["M9", 381.200, 131.000],
    ["M9", 18.700, 169.000],
    ["M9", 18.700, 173.000],
    ["M9", 18.700, 177.000],
    ["M9", 18.700, 181.000],
    ["M9", 31.200, 169.000],
    ["M9", 31.200, 173.000],
    ["M9", 31.200, 177.000],
    ["M9", 31.200, 181.000],
    ["M9", 68.700, 169.000],
    ["M9", 68.700, 173.000],
    ["M9", 68.700, 177.000],
    ["M9", 68.700, 181.000],
    ["M9", 81.200, 169.000],
    ["M9", 81.200, 173.000],
    ["M9", 81.200, 177.000],
    ["M9", 81.200, 181.000],
    ["M9", 118.700, 169.000],
    ["M9", 118.700, 173.000],
    ["M9", 118.700, 177.000],
    ["M9", 118.700, 181.000],
    ["M9", 131.200, 169.000],
    ["M9", 131.200, 173.000],
    ["M9", 131.200, 177.000],
    ["M9", 131.200, 181.000],
    ["M9", 168.700, 169.000],
    ["M9", 168.700, 173.000],
    ["M9", 168.700, 177.000],
    ["M9", 168.700, 181.000],
    ["M9", 181.200, 169.000],
    ["M9", 181.200, 173.000],
    ["M9", 181.200, 177.000],
    ["M9", 181.200, 181.000],
    ["M9", 218.700, 169.000],
    ["M9", 218.700, 173.000],
    ["M9", 218.700, 177.000],
    ["M9", 218.700, 181.000],
    ["M9", 231.200, 169.000],
    ["M9", 231.200, 173.000],
    ["M9", 231.200, 177.000],
    ["M9", 231.200, 181.000],
    ["M9", 268.700, 169.000],
    ["M9", 268.700, 173.000],
    ["M9", 268.700, 177.000],
    ["M9", 268.700, 181.000],
    ["M9", 281.200, 169.000],
    ["M9", 281.200, 173.000],
    ["M9", 281.200, 177.000],
    ["M9", 281.200, 181.000],
    ["M9", 318.700, 169.000],
    ["M9", 318.700, 173.000],
    ["M9", 318.700, 177.000],
    ["M9", 318.700, 181.000],
    ["M9", 331.200, 169.000],
    ["M9", 331.200, 173.000],
    ["M9", 331.200, 177.000],
    ["M9", 331.200, 181.000],
    ["M9", 368.700, 169.000],
    ["M9", 368.700, 173.000],
    ["M9", 368.700, 177.000],
    ["M9", 368.700, 181.000],
    ["M9", 381.200, 169.000],
    ["M9", 381.200, 173.000],
    ["M9", 381.200, 177.000],
    ["M9", 381.200, 181.000],
]
sources.VSS = [
    ["M9", 53.000, 19.000],
    ["M9", 53.000, 23.000],
    ["M9", 53.000, 27.000],
    ["M9", 53.000, 31.000],
    ["M9", 103.000, 19.000],
    ["M9", 103.000, 23.000],
    ["M9", 103.000, 27.000],
    ["M9", 103.000, 31.000],
    ["M9", 153.000, 19.000],
    ["M9", 153.000, 23.000],
    ["M9", 153.000, 27.000],
    ["M9", 153.000, 31.000],
    ["M9", 203.000, 19.000],
    ["M9", 203.000, 23.000],
    ["M9", 203.000, 27.000],
    ["M9", 203.000, 31.000],
    ["M9", 253.000, 19.000],
    ["M9", 253.000, 23.000],
    ["M9", 253.000, 27.000],
    ["M9", 253.000, 31.000],
    ["M9", 303.000, 19.000],
    ["M9", 303.000, 23.000],
    ["M9", 303.000, 27.000],
    ["M9", 303.000, 31.000],
    ["M9", 353.000, 19.000],
    ["M9", 353.000, 23.000],
    ["M9", 353.000, 27.000],
    ["M9", 353.000, 31.000],
    ["M9", 403.000, 19.000],
    ["M9", 403.000, 23.000],
    ["M9", 403.000, 27.000],
    ["M9", 403.000, 31.000],
    ["M9", 53.000, 69.000],
    ["M9", 53.000, 73.000],
    ["M9", 53.000, 77.000],
    ["M9", 53.000, 81.000],
    ["M9", 103.000, 69.000],
    ["M9", 103.000, 73.000],
    ["M9", 103.000, 77.000],
    ["M9", 103.000, 81.000],
    ["M9", 153.000, 69.000],
    ["M9", 153.000, 73.000],
    ["M9", 153.000, 77.000],
    ["M9", 153.000, 81.000],
    ["M9", 203.000, 69.000],
    ["M9", 203.000, 73.000],
    ["M9", 203.000, 77.000],
    ["M9", 203.000, 81.000],
    ["M9", 253.000, 69.000],
    ["M9", 253.000, 73.000],
    ["M9", 253.000, 77.000],
    ["M9", 253.000, 81.000],
    ["M9", 303.000, 69.000],
    ["M9", 303.000, 73.000],
    ["M9", 303.000, 77.000],
    ["M9", 303.000, 81.000],
    ["M9", 353.000, 69.000],
    ["M9", 353.000, 73.000],
    ["M9", 353.000, 77.000],
    ["M9", 353.000, 81.000],
    ["M9", 403.000, 69.000],
    ["M9", 403.000, 73.000],
    ["M9", 403.000, 77.000],
    ["M9", 403.000, 81.000],
    ["M9", 53.000, 119.000],
    ["M9", 53.000, 123.000],
    ["M9", 53.000, 127.000],
    ["M9", 53.000, 131.000],
    ["M9", 103.000, 119.000],
    ["M9", 103.000, 123.000],
    ["M9", 103.000, 127.000],
    ["M9", 103.000, 131.000],
    ["M9", 153.000, 119.000],
    ["M9", 153.000, 123.000],
    ["M9", 153.000, 127.000],
    ["M9", 153.000, 131.000],
    ["M9", 203.000, 119.000],
    ["M9", 203.000, 123.000],
    ["M9", 203.000, 127.000],
    ["M9", 203.000, 131.000],
    ["M9", 253.000, 119.000],
    ["M9", 253.000, 123.000],
    ["M9", 253.000, 127.000],
    ["M9", 253.000, 131.000],
    ["M9", 303.000, 119.000],
    ["M9", 303.000, 123.000],
    ["M9", 303.000, 127.000],
    ["M9", 303.000, 131.000],
    ["M9", 353.000, 119.000],
    ["M9", 353.000, 123.000],
    ["M9", 353.000, 127.000],
    ["M9", 353.000, 131.000],
    ["M9", 403.000, 119.000],
    ["M9", 403.000, 123.000],
    ["M9", 403.000, 127.000],
    ["M9", 403.000, 131.000],
    ["M9", 53.000, 169.000],
    ["M9", 53.000, 173.000],
    ["M9", 53.000, 177.000],
    ["M9", 53.000, 181.000],
    ["M9", 103.000, 169.000],
    ["M9", 103.000, 173.000],
    ["M9", 103.000, 177.000],
    ["M9", 103.000, 181.000],
    ["M9", 153.000, 169.000],
    ["M9", 153.000, 173.000],
    ["M9", 153.000, 177.000],
    ["M9", 153.000, 181.000],
    ["M9", 203.000, 169.000],
    ["M9", 203.000, 173.000],
    ["M9", 203.000, 177.000],
    ["M9", 203.000, 181.000],
    ["M9", 253.000, 169.000],
    ["M9", 253.000, 173.000],
    ["M9", 253.000, 177.000],
    ["M9", 253.000, 181.000],
    ["M9", 303.000, 169.000],
    ["M9", 303.000, 173.000],
    ["M9", 303.000, 177.000],
    ["M9", 303.000, 181.000],
    ["M9", 353.000, 169.000],
    ["M9", 353.000, 173.000],
    ["M9", 353.000, 177.000],
    ["M9", 353.000, 181.000],
    ["M9", 403.000, 169.000],
    ["M9", 403.000, 173.000],
    ["M9", 403.000, 177.000],
    ["M9", 403.000, 181.000],
]

[files]
synth = "$top_build/synth/dbf8k_top.v"
def = "$top_build/final/dbf8k_top.def"
gds = "$top_build/final/dbf8k_top.gds"
