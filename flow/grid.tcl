# SUPPLIES
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# met1 rails, met4 straps over the logic and met5 straps across the whole block; the block's
# supply pins are the met5 straps.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# UNTURNED MACROS
# The met4 sides of an unturned macro's ring run south to north, so the block's met5 straps
# cross them and a macro grid joins the two there. The turned macros' own met5 straps follow
# once this grid is built (macro_straps.tcl).
# The grid reads each instance name as a regular expression, so the names are anchored.
set unturned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[$inst getOrient] in {R0 R180 MX MY}} { lappend unturned "^[string map {. \\.} [$inst getName]]\$" }
}
if {[llength $unturned]} {
  define_pdn_grid -macro -name unturned_macros -instances $unturned
  add_pdn_connect -grid unturned_macros -layers {met4 met5}
}
