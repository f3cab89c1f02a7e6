include = "signoff/dbf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dbf_top/synth/dbf_top.v"
def = "build/dbf_top/final/dbf_top.def"
gds = "build/dbf_top/final/dbf_top.gds"

# Functional mode at 1.41 GHz
[[mode]]
name = "func"
sdc = ["constraints/dbf_top_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/dbf_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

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
