# CLOCK TREE SET-UP
# The tree is routed on met3 and met4, so its wires are estimated on those layers.
set_wire_rc -clock -layers "met3 met4"

# A tie cell keeps one free site each side, because some neighbours break the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK STRUCTURE
source [file join [file dirname [info script]] clock_structure.tcl]
