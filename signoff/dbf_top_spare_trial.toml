include = "signoff/dbf_top.limits.toml"
design = "design.json"
name = "dbf_top-spare-trial"
patience = 3

# A metal-only change on a copy of the final layout, never released
[files]
synth = "build/dbf_top/synth/dbf_top.v"
def = "build/dbf_top/spare_trial/dbf_top.def"
gds = "build/dbf_top/spare_trial/dbf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top_func.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# The base layers, pins and outline of the final layout must stand
[frozen]
start = "build/dbf_top/final/dbf_top.def"
keep = ["base_layers", "pins", "outline"]
reason = "two spare inverters go in as a buffer pair by wiring alone"
