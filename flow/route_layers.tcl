# ROUTING LAYERS
# Signals on met1 to met4, the tree on met3 and met4. The middle channel runs west to east and
# has only met1 and met3 for horizontal wires, so the global router keeps back 10% of each
# layer for the detailed router rather than the stock 20%; with 20% the channel was short of
# horizontal tracks after the tree (runs/06).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
