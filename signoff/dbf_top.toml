include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top_common.toml"]
design = "design.json"
patience = 3

# The layout
[files]
synth = "build/dbf_top/synth/dbf_top.v"
def = "build/dbf_top/final/dbf_top.def"
gds = "build/dbf_top/final/dbf_top.gds"
