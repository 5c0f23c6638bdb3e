source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::plan_halo]

# PLACER BLOCKAGES
# The macro step leaves soft blockages of its own round each macro and over every narrow
# channel, the west strip for ingress among them. The halos and the gap blockages below are
# the keep-outs of this floorplan, so those go.
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} { odb::dbBlockage_destroy $blockage }
}

# GAP BLOCKAGES
# Soft blockages keep the logic out of the gaps between macros of a band, so that only the
# flops at the macro pins are placed there.
foreach pair $::plan_blocked_gaps {
  set left [[plan_macro $block [lindex $pair 0]] getBBox]
  if {[$left xMax] + 2 * $halo >= [[[plan_macro $block [lindex $pair 1]] getBBox] xMin]} {
    error "keepouts: the gap after [lindex $pair 0] is no wider than its halos"
  }
  set right [[plan_macro $block [lindex $pair 1]] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$left xMax] + $halo}] \
    [expr {max([$left yMin], [$right yMin])}] [expr {[$right xMin] - $halo}] \
    [expr {min([$left yMax], [$right yMax])}]]
  $blockage setSoft
}

# MACRO CHECK
# Every macro must lie inside the core, on the manufacturing grid, turned or unturned as the
# plan says, fixed, and clear of the others.
set facings [dict create]
foreach {wrapper facing address} [concat $::plan_north $::plan_south] { dict set facings $wrapper $facing }
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.005]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macros: $name is off the manufacturing grid" }
  set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
  if {$turned != ([dict get $facings [lindex [split $name "./"] 0]] ne "channel")} {
    error "macros: $name stands [$inst getOrient], against the plan"
  }
  if {![$inst isFixed]} { error "macros: $name is not fixed" }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros: $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
