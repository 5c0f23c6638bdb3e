"""Draw the die, its macros and every cell's centre, coloured by unit, from a DEF and the cell list of the channel cuts."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("cells")
parser.add_argument("png")
args = parser.parse_args()

SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}
COLOURS = {
    "u_beamformer": "#d02020", "u_correlator": "#2030d0", "u_peak": "#20a020", "u_ingress": "#e09000",
    "u_config": "#900090", "u_ring": "#00a0a0", "u_bridge": "#006060", "u_image": "#707070",
    "u_acc_port": "#a06030", "other": "#d0c000",
}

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
    sys.exit(f"unit picture: {args.def_file} gives no units, die or ten macros")

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
layers = {unit: layout.layer(10 + index, 0) for index, unit in enumerate(COLOURS)}
top.shapes(outline).insert(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
for x, y, width, height in macros:
    top.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
count = 0
with open(args.cells) as found:
    for line in found:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"unit picture: unparsed line in {args.cells}: {line.strip()}")
        x, y, unit = float(fields[0]), float(fields[1]), fields[2]
        layer = layers.get(unit, layers["other"])
        top.shapes(layer).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        count += 1
if count == 0:
    sys.exit(f"unit picture: {args.cells} lists no cells")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = [(outline, "#ffffff", "#000000"), (blocks, "#b0b0b0", "#606060")]
styles += [(layers[unit], colour, colour) for unit, colour in COLOURS.items()]
for layer, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(args.png, 900, 600)
print(f"unit picture: {count} cells drawn into {args.png}")
