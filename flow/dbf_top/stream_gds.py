# GDS of the final layout

import glob
import os
import sys

import klayout.db as db

top = "dbf_top"
def_file, out_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the kit's layer map and every LEF view
# KLayout looks for a technology's LEF files from the DEF's folder, and a DEF read without the
# technology LEF loses its vias with only a warning, so every LEF is named by its full path.
print(f"stream: reading {def_file}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")]
options.lefdef_config.lef_files = lefs
layout = db.Layout()
layout.read(def_file, options)

# Empty the cells that the DEF placed, keeping its vias and the top
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell layouts
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    print(f"stream: merging {os.path.basename(gds)}")
    layout.read(gds)

# Copy the top cell and what it holds into a fresh layout
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# Check that only the memories are left without a layout
# The kit ships no GDS for the fakeram macros, so they stay empty boxes.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR cell {cell.name} is not placed")
        errors += 1

# Compare the vias of the top cell with those that the DEF names
def_vias = 0
names = {"VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}
section = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "VIAS" and words[0] == "-":
            names.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            for index, word in enumerate(words):
                if word in names:
                    repeat = 1
                    if words[index + 1:index + 2] == ["DO"]:
                        repeat = int(words[index + 2]) * int(words[index + 4])
                    def_vias += repeat
gds_vias = 0
top_cell = final.cell(top)
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("VIA_"):
        gds_vias += instance.size()
print(f"stream: {gds_vias} vias in the GDS, {def_vias} in the DEF")
if gds_vias < def_vias:
    print("stream: ERROR vias were lost")
    errors += 1

# Write without dates in the library and cell headers
# The writer otherwise puts the time of the run into every cell header, and two streams of one DEF
# then differ.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.gds2_libname = "LIB"
final.write(out_file, save_options)
print(f"stream: wrote {out_file}")
sys.exit(1 if errors else 0)
