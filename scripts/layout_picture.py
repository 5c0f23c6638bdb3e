import klayout.db as db, klayout.lay as lay, os
lefs=[os.environ["FLOW_HOME"]+"/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
      os.environ["FLOW_HOME"]+"/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
      "build/vfe/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
      "build/vfe/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]
opt=db.LoadLayoutOptions()
cfg=opt.lefdef_config
cfg.lef_files=lefs
cfg.read_lef_with_def=False
cfg.produce_cell_outlines=True
cfg.produce_routing=False
cfg.produce_special_routing=True
import sys
def_file, png = sys.argv[1], sys.argv[2]
ly=db.Layout(); ly.read(def_file,opt)
view=lay.LayoutView()
view.set_config("background-color","#ffffff")
view.set_config("grid-visible","false")
ci=view.show_layout(ly,False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png,900,600)
