import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()

WIDTH = 1400
MARGIN = 20
WIRES = {"met1": "#bcc7d9", "met2": "#cbbfd9", "met3": "#bcc7d9", "met4": "#cbbfd9"}
UNITS = {
    "u_ingress": "#e08c00", "u_beamformer": "#d02828", "u_correlator": "#2844d0", "u_peak": "#1e9e3c",
    "u_acc_port": "#9a5a28", "u_image": "#7a3cc0", "u_config": "#c83c9a", "u_ring": "#00a0a0",
    "u_bridge": "#00646e",
}
GROUPS = {
    "macro wrappers": "#e8d000",
    "other units": "#707070",
    "flat synthesis logic": "#cfcfcf",
    "added by the layout": "#202020",
}
SPARES = {"spare groups": "#ff00ff"}
COLOURS = {**SPARES, **UNITS, **GROUPS}
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")

# READ THE ROUTED DEF
# Supply nets, pins and the macros' own layers are left out, so only the die, the placement
# and the signal wires remain.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
config.lef_files += [os.path.abspath(lef) for lef in args.lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.produce_regions = False
config.instance_property_name = 1

# The reader warns about every layer and purpose that it is told to drop. It is quietened, and
# the checks below catch a DEF that does not read as expected.
tl.Logger.set_verbosity(-1)
routed = db.Layout()
routed.read(args.def_file, options)
design = routed.top_cell()
outline = routed.find_layer(db.LayerInfo("OUTLINE"))
die = design.dbbox_per_layer(outline) if outline is not None else db.DBox()
if die.empty():
    sys.exit(f"layout picture: {args.def_file} gives no die area")

# CELL SIZES
# The reader leaves a standard cell empty once its pins and obstructions are dropped, so every
# instance's box is taken from the size in its LEF.
sizes = {}
for lef in config.lef_files:
    master = None
    with open(lef) as found:
        for line in found:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SITE"]:
                master = None
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = db.DBox(0, 0, float(words[1]), float(words[3]))

# INSTANCES
macros = {}
cells = []
for instance in design.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    master = instance.cell.name
    if master not in sizes:
        sys.exit(f"layout picture: no LEF size for {master} ({name})")
    box = instance.dcplx_trans * sizes[master]
    if master.startswith("sky130_sram_"):
        macros[re.split(r"[./]", name)[0]] = box
    elif not PHYSICAL.search(master):
        cells.append((name, box))
if len(macros) != 10 or not cells:
    sys.exit(f"layout picture: {args.def_file} gives {len(macros)} macros and {len(cells)} cells")

# Flat synthesis keeps the unit name on registers only, and its other cells are numbered.
def group_of(name):
    if name.startswith("spare_"):
        return "spare groups"
    first = re.split(r"[./]", name)[0]
    if first in UNITS:
        return first
    if first in macros:
        return "macro wrappers"
    if first.startswith("u_"):
        return "other units"
    if re.fullmatch(r"_\d+_", name):
        return "flat synthesis logic"
    return "added by the layout"

# PICTURE
picture = db.Layout()
picture.dbu = routed.dbu
top = picture.create_cell("vfe")
layers = {name: picture.layer(index + 1, 0, name) for index, name in
          enumerate(["die", "macros", *WIRES, *reversed(COLOURS), "backing", "text"])}

top.shapes(layers["die"]).insert(die)
for metal in WIRES:
    found = routed.find_layer(db.LayerInfo(metal))
    if found is None:
        sys.exit(f"layout picture: no {metal} wires in {args.def_file}")
    top.shapes(layers[metal]).insert(design.shapes(found))

counts = dict.fromkeys(COLOURS, 0)
for name, box in cells:
    group = group_of(name)
    top.shapes(layers[group]).insert(box)
    counts[group] += 1
for group, count in counts.items():
    print(f"{group:22} {count:6} cells")

# Spare cells are a few microns wide, so each group is framed as well.
spare_groups = {}
for name, box in cells:
    match = re.fullmatch(r"spare_(.+)_(\d+|tie)", name)
    if match:
        spare_groups[match.group(1)] = spare_groups.get(match.group(1), box) + box
for box in spare_groups.values():
    outer = box.enlarged(12 * (die.width() + 2 * MARGIN) / WIDTH, 12 * (die.width() + 2 * MARGIN) / WIDTH)
    inner = outer.enlarged(-3 * (die.width() + 2 * MARGIN) / WIDTH, -3 * (die.width() + 2 * MARGIN) / WIDTH)
    ring = db.Region(outer.to_itype(picture.dbu)) - db.Region(inner.to_itype(picture.dbu))
    top.shapes(layers["spare groups"]).insert(ring)
print(f"{len(spare_groups)} spare groups framed")

# LABELS
pixel = (die.width() + 2 * MARGIN) / WIDTH

def text(string, x, y, size, align=db.HAlign.HAlignCenter):
    shape = db.DText(string, db.DTrans(db.DVector(x, y)), size, 2)
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(shape)

def backed_text(string, x, y, size):
    text(string, x, y, size)
    half = 0.4 * size * len(string) + 6 * pixel
    top.shapes(layers["backing"]).insert(db.DBox(x - half, y - 0.6 * size, x + half, y + 0.6 * size))

for name, box in macros.items():
    top.shapes(layers["macros"]).insert(box)
    text(name, box.center().x, box.center().y, 20 * pixel)

# The channel runs between the two bands. The pocket lies under the one north macro that stands
# clear of the channel, between its two neighbours.
north = {name: box for name, box in macros.items() if box.center().y > die.center().y}
south = [box for box in macros.values() if box.center().y <= die.center().y]
channel_bottom = max(box.top for box in south)
channel_top = min(box.bottom for box in north.values())
raised = max(north, key=lambda name: north[name].bottom)
west = max((box.right for box in north.values() if box.right <= north[raised].left), default=die.left)
east = min((box.left for box in north.values() if box.left >= north[raised].right), default=die.right)
backed_text("channel", die.left + 0.78 * die.width(), (channel_bottom + channel_top) / 2, 18 * pixel)
backed_text("pocket", (west + east) / 2, (channel_top + north[raised].bottom) / 2, 18 * pixel)

# LEGEND
columns = 5
rows = -(-len(COLOURS) // columns)
swatch = 12 * pixel
for index, group in enumerate(COLOURS):
    x = die.left + (index % columns) * die.width() / columns
    y = die.bottom - (26 + 22 * (index // columns)) * pixel
    top.shapes(layers[group]).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    text(group, x + 2 * swatch, y, 14 * pixel, db.HAlign.HAlignLeft)

# DRAWING
# Each layer inserted is painted over the ones before it. The wires go under the cells, and the
# named units go last because neighbouring cells share pixels at this scale.
# The text layer is white because the viewer marks each text origin in the layer's frame
# colour, while the glyphs take the text colour.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.max_hier()
styles = {"die": ("#ffffff", "#000000"), "macros": ("#f0f0f0", "#404040")}
styles |= {metal: (colour, colour) for metal, colour in WIRES.items()}
styles |= {group: (colour, colour) for group, colour in reversed(COLOURS.items())}
styles |= {"backing": ("#ffffff", "#ffffff"), "text": ("#ffffff", "#ffffff")}
for name, (fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

frame = die.enlarged(MARGIN, MARGIN)
frame.bottom = die.bottom - (26 + 22 * (rows - 1) + 16) * pixel
height = round(frame.height() / pixel)
view.save_image_with_options(args.png, WIDTH, height, 0, 1, 0, frame, False)
print(f"layout picture: {len(cells)} cells and {len(macros)} macros drawn into {args.png}, {WIDTH} x {height}")
