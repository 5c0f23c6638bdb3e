# ROUTING LAYERS
# Signals on met1 to met4, the tree on met3 and met4. The middle channel runs west to east and
# has only met1 and met3 for horizontal wires. The global router keeps back no track of any
# layer: with 5% kept back on met1, met2 and met4 every trial on the 1.59:1 outline ended one to
# eleven tracks over at single cells, and with none kept back the detailed router still routed
# every signal layer clean (runs/16).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
