# ROUTING LAYERS
# Signals on met1 to met4, the tree on met3 and met4. The middle channel runs west to east and
# has only met1 and met3 for horizontal wires. The global router keeps back 5% of met1, met2 and
# met4 and none of met3 for the detailed router, which routed a 1.6:1 trial clean with none of
# met3 kept back (runs/12).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] eco_room.tcl]
