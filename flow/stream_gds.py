# Layout stream from DEF

import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
blocks = [path for path in block_gds.split()] if "block_gds" in globals() else []
block_lef_files = [path for path in block_lefs.split()] if "block_lefs" in globals() else []
allow_empty = "fakeram*"

# Take the layer map and reader settings from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Give the reader absolute LEF paths
# The technology's own LEF path counts from the DEF's folder, and a DEF read from elsewhere
# loses its vias with no more than a warning.
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name)
    for name in sorted(os.listdir(lef_dir))
    if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram")
] + [os.path.abspath(path) for path in block_lef_files]

# Leave every macro an empty cell, to be filled from its layout below
config.macro_resolution_mode = 2

print(f"stream: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Fill the cells from the hardened blocks first, then from the cell libraries
# A cell that is already filled keeps what it has, so cells shared with a block come in once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
libraries = blocks + [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")
]
for path in libraries:
    print(f"stream: merging {path}")
    layout.read(path, merge)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Refuse a cell that is still empty, except the memories, for which the kit has no layout
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
]
missing = [name for name in empty if not fnmatch.fnmatch(name, allow_empty)]
for name in sorted(empty):
    print(f"stream: {name} has no layout{'' if name in missing else ', as allowed'}")
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout")

# Draw the pin shapes on the metal too, so that wires of a level above join them
if "copy_pins" in globals() and copy_pins == "1":
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            metal = layout.layer(info.layer, 0)
            for shape in top.shapes(index).each():
                top.shapes(metal).insert(shape.polygon if shape.is_polygon() else shape.box if shape.is_box() else shape)
                copied += 1
    print(f"stream: {copied} pin shapes drawn on their metal")

# Write no time stamps, so that the same layout always streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: wrote {gds_file} with top cell {top.name}")
