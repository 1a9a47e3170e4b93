import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
flavours = os.environ.get("FLOW_VT_FLAVOURS", "L SL").split()

# LAYOUT FROM DEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        ["asap7_tech_1x_201209.lef"]
        + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
        + ["fakeram_256x128.lef", "fakeram7_256x32.lef"]
    )
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells read from LEF are emptied and filled again from the kit's GDS. The SRAMs have no
# GDS and stay as their LEF abstracts, which the checks treat as black boxes.
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LS]*_220121a.gds")))
if "R" in flavours:
    cell_gds.append(os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"))
library_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# PIN SHAPES
# The top's pins come out of the DEF on the pin purpose only (datatype 251). They are copied to
# the drawing purpose, or the metal of a wire that ends on a pin would stop short of it.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        source = layout.layer(info)
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(source))

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in ("fakeram_256x128", "fakeram7_256x32")]
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"{gds_file}: {layout.cells()} cells, top {top.name}")
