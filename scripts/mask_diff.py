#!/usr/bin/env python3
"""List the GDS layers on which two layouts of the block differ."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--top", default="vfe")
args = parser.parse_args()

layouts = []
for path in (args.base, args.eco):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(args.top):
        sys.exit(f"mask diff: no cell {args.top} in {path}")
    layouts.append(layout)
base, eco = layouts

# LAYERS OF EACH CELL
# A cell placed in one layout and not the other counts on every layer that it or its children
# draw on: vias and cells alike.
def cell_layers(layout, cell_index, memo):
    if cell_index not in memo:
        cell = layout.cell(cell_index)
        found = {str(layout.get_info(layer)) for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            found |= cell_layers(layout, child, memo)
        memo[cell_index] = found
    return memo[cell_index]

# DIFFERENCES
# Library cells are the same in both, so what differs lies in the top cell: its own wires, and
# the cells and vias that it places.
tops = [layout.cell(layout.cell_by_name(args.top)) for layout in layouts]
differences = {}
memo = ({}, {})

def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
        found[key] = instance.cell_index
    return found

placed = [placements(layout, top) for layout, top in zip(layouts, tops)]
for which, (mine, other) in enumerate(((placed[0], placed[1]), (placed[1], placed[0]))):
    for key, cell_index in mine.items():
        if key in other:
            continue
        for layer in cell_layers(layouts[which], cell_index, memo[which]):
            differences.setdefault(layer, {"shapes": 0, "placements": 0})["placements"] += 1

layer_names = sorted({str(base.get_info(i)) for i in base.layer_indexes()} | {str(eco.get_info(i)) for i in eco.layer_indexes()})
for name in layer_names:
    regions = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(db.LayerInfo.from_string(name))
        region = db.Region()
        if index is not None:
            region = db.Region(top.shapes(index))
        regions.append(region)
    changed = (regions[0] ^ regions[1]).count()
    if changed:
        differences.setdefault(name, {"shapes": 0, "placements": 0})["shapes"] += changed

all_layers = layer_names
print(f"{'layer':12} {'shapes':>8} {'placements':>11}")
for layer in all_layers:
    entry = differences.get(layer, {"shapes": 0, "placements": 0})
    mark = "differs" if entry["shapes"] or entry["placements"] else "same"
    print(f"{layer:12} {entry['shapes']:8d} {entry['placements']:11d}  {mark}")
print(f"mask diff: {sum(1 for e in differences.values() if e['shapes'] or e['placements'])} of {len(all_layers)} layers differ"
      )
