# ECO ROOM
# The ECO revision adds its gates and two flops beside the sequence control, so its cells keep
# four free sites each side through every legalization.
source [file join [file dirname [info script]] unit_labels.tcl]
set eco_cells {}
dict for {inst label} [unit_labels [ord::get_db_block]] {
  if {$label eq "u_seqctl"} { lappend eco_cells [$inst getName] }
}
if {[llength $eco_cells] == 0} { error "eco room: no cells of u_seqctl" }
set_placement_padding -instances [get_cells $eco_cells] -left 4 -right 4
puts "ECO room: [llength $eco_cells] cells of u_seqctl padded by 4 sites each side"
