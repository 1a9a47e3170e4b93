import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["LAYOUT_DEF"]
png_file = os.environ["LAYOUT_PNG"]
platform = os.environ["PLATFORM_DIR"]
start_def = os.environ.get("LAYOUT_START_DEF", "")
eco_label = os.environ.get("LAYOUT_ECO_LABEL", "ECO cell")
mark_names = set(os.environ.get("LAYOUT_MARK_CELLS", "").split())

# ECO CELLS
# With a start layout given, every cell that it does not hold is marked.
start_names = None
if start_def:
    with open(start_def) as start:
        text_of_start = start.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text_of_start, re.S | re.M)
    if section is None:
        sys.exit(f"{start_def}: no COMPONENTS section")
    # The DEF escapes the hierarchy separators and brackets, and the names read below do not.
    start_names = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s", section.group(1), re.M)}
    del text_of_start

# UNITS
# A cell belongs to the first unit whose pattern matches its name. Repair buffers, the clock
# tree and the port buffers sit at the top level and fall to "other". Port registers keep the
# name, and so the colour, of the unit they belong to.
UNITS = [
    ("ingress", r"u_ingress/", 0x0072B2),
    ("timing loop", r"u_timing/", 0xE69F00),
    ("equalizer", r"u_equalizer/", 0x009E73),
    ("LMS update", r"u_lms/", 0x56B4E9),
    ("carrier", r"u_carrier/", 0xD55E00),
    ("context manager", r"u_context/", 0xCC79A7),
    ("other", r"", 0xA8A8A8),
]
PARTS = [
    ("ingress lane 0 writer", r"u_ingress/g_lane\[0\]\.u_writer/"),
    ("ingress lane 1 writer", r"u_ingress/g_lane\[1\]\.u_writer/"),
    ("ingress lane 2 writer", r"u_ingress/g_lane\[2\]\.u_writer/"),
    ("ingress lane 3 writer", r"u_ingress/g_lane\[3\]\.u_writer/"),
    ("context register file", r"u_context/u_registers/"),
    ("context APB slave", r"u_context/u_apb/"),
    ("soft output register", r"u_output/"),
]
PIN_GROUPS = [
    ("lane 0", r"lane0_"),
    ("lane 1", r"lane1_"),
    ("lane 2", r"lane2_"),
    ("lane 3", r"lane3_"),
    ("grant", r"grant_"),
    ("core clock", r"core_"),
    ("APB", r"apb_"),
    ("soft bits", r"sb_"),
    ("scan", r"scan_|test_mode"),
]
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")

# DESIGN
# The kit's LEF macros carry FOREIGN, and the reader then leaves them empty, without the
# outline that gives each cell its box. Mode 1 builds every macro from its LEF.
options = db.LoadLayoutOptions()
options.warn_level = 0  # the wiring is not read, and each of its layers would warn
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_256x32.lef",
    )
]
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_fills = False
design = db.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu
outline = next(index for index in design.layer_indexes()
               if design.get_info(index).name == config.cell_outline_layer)

# CELLS BY UNIT
unit_regions = [db.Region() for _ in UNITS]
unit_cells = [[] for _ in UNITS]
part_cells = [[] for _ in PARTS]
physical = db.Region()
macros = []
eco_cells = []
mark_names_found = set()
for inst in top.each_inst():
    name = inst.property(config.instance_property_name)
    if name is None:
        continue
    box = inst.cell.bbox_per_layer(outline).transformed(inst.cplx_trans)
    if inst.cell.name.startswith("fakeram"):
        macros.append((name, inst.cell.name, box))
        continue
    if PHYSICAL.match(inst.cell.name):
        physical.insert(box)
        continue
    cell = (box.center().x * dbu, box.center().y * dbu, box.area() * dbu * dbu)
    if start_names is not None and name.replace("\\", "") not in start_names:
        eco_cells.append(cell)
    elif name.replace("\\", "") in mark_names:
        eco_cells.append(cell)
        mark_names_found.add(name.replace("\\", ""))
    for index, (label, pattern, color) in enumerate(UNITS):
        if re.match(pattern, name):
            unit_regions[index].insert(box)
            unit_cells[index].append(cell)
            break
    for index, (label, pattern) in enumerate(PARTS):
        if re.match(pattern, name):
            part_cells[index].append(cell)

# PLACEMENT FIGURES
# The span from the 10th to the 90th percentile of the cell centres is printed beside the
# full box, because every unit has a few cells pulled far out to a port or a macro pin.
def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def area(cells):
    return sum(a for x, y, a in cells)


cell_area = sum(area(cells) for cells in unit_cells)
if cell_area == 0.0:
    sys.exit(f"{def_file}: no placed standard cells")
die = top.bbox_per_layer(outline)
core = physical.bbox()  # rows are filled from end to end
print(f"{def_file}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, core "
      f"({core.left * dbu:.2f} {core.bottom * dbu:.2f}) to ({core.right * dbu:.2f} {core.top * dbu:.2f}) um, "
      f"{cell_area:.0f} um2 of cells")
print(f"{'group':22s} {'cells':>6s} {'um2':>6s} {'share':>6s}  {'centroid':13s}  "
      f"{'box of all cells':27s}  {'10th to 90th percentile':27s}")
groups = [(UNITS[index][0], unit_cells[index]) for index in range(len(UNITS))]
groups += [(PARTS[index][0], part_cells[index]) for index in range(len(PARTS))]
for label, cells in groups:
    if not cells:
        print(f"{label:22s} no cells")
        continue
    xs = [x for x, y, a in cells]
    ys = [y for x, y, a in cells]
    cx = sum(x * a for x, y, a in cells) / area(cells)
    cy = sum(y * a for x, y, a in cells) / area(cells)
    print(f"{label:22s} {len(cells):6d} {area(cells):6.0f} {100.0 * area(cells) / cell_area:5.1f}%  "
          f"({cx:5.1f} {cy:5.1f})  ({min(xs):5.1f} {min(ys):5.1f} {max(xs):5.1f} {max(ys):5.1f})  "
          f"({percentile(xs, 0.1):5.1f} {percentile(ys, 0.1):5.1f} "
          f"{percentile(xs, 0.9):5.1f} {percentile(ys, 0.9):5.1f})")
for name, master, box in sorted(macros):
    print(f"{name:22s} {master:16s} ({box.left * dbu:5.1f} {box.bottom * dbu:5.1f} "
          f"{box.right * dbu:5.1f} {box.top * dbu:5.1f})")
if start_names is not None:
    print(f"{eco_label}s: {len(eco_cells)} not in {start_def}, {area(eco_cells):.0f} um2")
if mark_names - mark_names_found:
    sys.exit(f"cells to mark not in the layout: {' '.join(sorted(mark_names - mark_names_found))}")
if mark_names:
    print(f"{eco_label}s: {len(mark_names_found)} marked by name")

# PICTURE LAYERS
picture = db.Layout()
picture.dbu = dbu
sheet = picture.create_cell("picture")
styles = []


def new_layer(fill, frame, pattern, width):
    layer = picture.layer(len(styles) + 1, 0)
    styles.append((layer, fill, frame, pattern, width))
    return layer


physical_layer = new_layer(0xEDEDED, 0xEDEDED, 0, 1)
unit_layers = [new_layer(color, color, 0, 1) for label, pattern, color in UNITS]
outline_layer = new_layer(0x000000, 0x303030, 1, 1)
macro_layer = new_layer(0x909090, 0x202020, 5, 2)
pin_layer = new_layer(0x404040, 0x404040, 0, 1)
text_layer = new_layer(0x000000, 0x000000, 1, 0)  # width 0 drops the dot at each text origin
eco_layer = new_layer(0x000000, 0x000000, 0, 1)


def micron(value):
    return int(round(value / dbu))


def text(string, x, y, size, rotation=0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    label = db.Text(string, db.Trans(rotation, False, micron(x), micron(y)))
    label.size = micron(size)
    label.font = 2
    label.halign = halign
    label.valign = valign
    sheet.shapes(text_layer).insert(label)


def swatch(layer, x, y):
    sheet.shapes(layer).insert(db.DBox(x, y, x + 4.0, y + 4.0).to_itype(dbu))


sheet.shapes(physical_layer).insert(physical.merged())
for index, layer in enumerate(unit_layers):
    sheet.shapes(layer).insert(unit_regions[index].merged())
sheet.shapes(outline_layer).insert(die)
sheet.shapes(outline_layer).insert(core)

# A cell is a few pixels wide in the picture, so each ECO cell is drawn as a 1.6 um square, and
# each of the few cells marked by name as a 4 um square.
half = 2.0 if mark_names else 0.8
for x, y, cell_area_um2 in eco_cells:
    sheet.shapes(eco_layer).insert(db.DBox(x - half, y - half, x + half, y + half).to_itype(dbu))

# MACROS
for name, master, box in macros:
    sheet.shapes(macro_layer).insert(box)
    x = box.center().x * dbu
    y = box.center().y * dbu
    text(name, x - 1.3, y, 2.2, 1, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    text(master, x + 1.3, y, 2.2, 1, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

# PIN GROUPS
# Each group is one bar outside its edge, as long as the group. A label that would run into
# its neighbour's moves one line further out.
die_width = die.width() * dbu
die_height = die.height() * dbu
pins = {}
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(config.labels_suffix):
        continue
    for shape in top.shapes(index).each():
        for label, pattern in PIN_GROUPS:
            if shape.is_text() and re.match(pattern, shape.text_string):
                pins.setdefault(label, []).append((shape.text_pos.x * dbu, shape.text_pos.y * dbu))
                break

edges = {}
for label, points in pins.items():
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    if max(xs) < 1.0:
        edges.setdefault("west", []).append((min(ys), max(ys), label))
    elif min(xs) > die_width - 1.0:
        edges.setdefault("east", []).append((min(ys), max(ys), label))
    elif min(ys) > die_height - 1.0:
        edges.setdefault("north", []).append((min(xs), max(xs), label))
    else:
        edges.setdefault("south", []).append((min(xs), max(xs), label))

for edge, spans in edges.items():
    line_ends = []
    for start, end, label in sorted(spans):
        print(f"pins {label:12s} {len(pins[label]):3d} on the {edge} edge, {start:5.1f} to {end:5.1f} um")
        middle = (start + end) / 2.0
        half = 0.75 * 2.4 * len(label) / 2.0
        line = 0
        while line < len(line_ends) and line_ends[line] > middle - half:
            line += 1
        if line == len(line_ends):
            line_ends.append(0.0)
        line_ends[line] = middle + half + 3.0
        offset = 3.5 + 3.0 * line
        if edge == "west":
            bar = db.DBox(-2.5, start - 0.2, -1.0, end + 0.2)
            text(label, -offset, middle, 2.4, 1, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
        elif edge == "east":
            bar = db.DBox(die_width + 1.0, start - 0.2, die_width + 2.5, end + 0.2)
            text(label, die_width + offset, middle, 2.4, 3, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
        elif edge == "north":
            bar = db.DBox(start - 0.2, die_height + 1.0, end + 0.2, die_height + 2.5)
            text(label, middle, die_height + offset, 2.4, 0, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
        else:
            bar = db.DBox(start - 0.2, -2.5, end + 0.2, -1.0)
            text(label, middle, -offset, 2.4, 0, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
        sheet.shapes(pin_layer).insert(bar.to_itype(dbu))

# LEGEND
legend_x = die_width + 12.0
y = die_height - 4.0
text("Unit and share of cell area", legend_x, y, 2.6)
for index, (label, pattern, color) in enumerate(UNITS):
    y -= 6.0
    swatch(unit_layers[index], legend_x, y)
    text(f"{label}  {100.0 * area(unit_cells[index]) / cell_area:.1f}%", legend_x + 6.0, y + 2.0, 2.6,
         valign=db.VAlign.VAlignCenter)
y -= 6.0
swatch(physical_layer, legend_x, y)
text("fill, decap and tap cells", legend_x + 6.0, y + 2.0, 2.6, valign=db.VAlign.VAlignCenter)
y -= 6.0
swatch(macro_layer, legend_x, y)
text("SRAM macro", legend_x + 6.0, y + 2.0, 2.6, valign=db.VAlign.VAlignCenter)
if start_names is not None or mark_names:
    y -= 6.0
    swatch(eco_layer, legend_x, y)
    text(f"{eco_label} ({len(eco_cells)})", legend_x + 6.0, y + 2.0, 2.6, valign=db.VAlign.VAlignCenter)
y -= 8.0
text(f"{cell_area:,.0f} um2 of standard cells", legend_x, y, 2.6)
y -= 4.5
text(f"die {die_width:.1f} x {die_height:.1f} um", legend_x, y, 2.6)
y -= 4.5
text(f"core {core.width() * dbu:.1f} x {core.height() * dbu:.1f} um", legend_x, y, 2.6)
y -= 4.5
text(os.path.basename(def_file), legend_x, y, 2.6)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for layer, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area_shown = db.DBox(-9.0, -9.0, legend_x + 62.0, die_height + 11.0)
width = 1100
height = round(width * area_shown.height() / area_shown.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, area_shown, False)
print(f"{png_file}: {width} x {height} pixels, {os.path.getsize(png_file) / 1024:.0f} kB")
