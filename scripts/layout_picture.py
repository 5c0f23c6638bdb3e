"""Draw a DEF with its LEFs as a PNG: cell outlines, the supply grid and, with --routing, the signal wires."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--routing", action="store_true")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath("build/vfe/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.abspath("build/vfe/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_routing = args.routing
lefdef.produce_special_routing = True

layout = db.Layout()
layout.read(args.def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(args.png, 900, 600)
