"""Draw the die, its macros and the global router's congested cells from a DEF and a congestion report."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report")
parser.add_argument("png")
parser.add_argument("--title", default="")
args = parser.parse_args()

SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}

# DIE AND MACROS
units = None
die = None
macros = []
with open(args.def_file) as found:
    for line in found:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:2] + numbers[-2:]
        match = re.match(r"\s*- (\S+) (sky130_sram_\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = SIZES[master]
            if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(x) / units, float(y) / units, width, height))
        if line.startswith("END COMPONENTS"):
            break
if units is None or die is None or len(macros) != 10:
    sys.exit(f"congestion picture: {args.def_file} gives no units, die or ten macros")

# CONGESTED CELLS
boxes = []
with open(args.report) as found:
    for line in found:
        if "bbox" not in line:
            continue
        match = re.search(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", line)
        if not match:
            sys.exit(f"congestion picture: unparsed line in {args.report}: {line.strip()}")
        boxes.append([float(value) for value in match.groups()])

# DRAWING
# A congested cell is drawn 20 um wide at least, so that single cells show at this scale.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
congested = layout.layer(3, 0)
top.shapes(outline).insert(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
for x, y, width, height in macros:
    top.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
for x0, y0, x1, y1 in boxes:
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    half = max(10.0, (x1 - x0) / 2)
    top.shapes(congested).insert(db.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half))
if args.title:
    top.shapes(outline).insert(db.DText(args.title, db.DTrans(die[0] / units + 20, die[3] / units + 30)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for layer, fill, frame in ((outline, "#ffffff", "#000000"), (blocks, "#b0b0b0", "#606060"), (congested, "#e00000", "#e00000")):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(args.png, 720, 480)
print(f"congestion picture: {len(boxes)} congested cells drawn into {args.png}")
