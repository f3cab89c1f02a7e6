include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top_common.toml"]
design = "eco/start_in_config/design.json"
name = "dbf_top-start_in_config"
patience = 3

# The start_in_config change, made in metal on release 1.2
# files.synth is release 1.2's synthesis netlist with the patch's cells, written by the same patch
# script as the layout. A new synthesis of the changed RTL copies registers unlike the layout, so that
# equiv cannot pair them; rtl proves the layout against the changed RTL.
[files]
synth = "build/dbf_top/eco_synth/dbf_top.v"
def = "build/dbf_top/eco/dbf_top.def"
gds = "build/dbf_top/eco/dbf_top.gds"

# Base layers, pins, outline and the grid above the signal layers stay as release 1.2 has them
[frozen]
start = "build/dbf_top/final/dbf_top.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change is made in metal on the fixed base layers of release 1.2, with spare cells and rerouted signal nets on M2 to M7"
