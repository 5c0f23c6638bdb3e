source [file join [file dirname [info script]] plan.tcl]

# TAPS
# Rows are cut around each macro and its halo, and row pieces too short for a tap are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::plan_halo -halo_width_y $::plan_halo

# SHORT ROWS
# A gap a little wider than its two halos leaves a row piece of a few sites whose rail no met4
# strap reaches, so pieces under 14 um go with their taps; no cell could be placed there with a
# tap within reach anyway.
set block [ord::get_db_block]
set least [ord::microns_to_dbu 14.0]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $least} continue
  foreach inst [$block getInsts] {
    if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    set tap [$inst getBBox]
    if {[$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] && [$tap yMin] == [$box yMin]} { odb::dbInst_destroy $inst }
  }
  odb::dbRow_destroy $row
  incr dropped
}
puts "Taps: $dropped row pieces under 14 um dropped"
