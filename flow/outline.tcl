# OUTLINE
# The die is sized from the netlist so that standard cells, with every flip-flop counted as its
# scan twin and the taps at their spacing, fill OUTLINE_UTILIZATION of the core less the macros
# and their halos when placement starts. A frozen outline in DIE_AREA and CORE_AREA is taken as
# it is.
if {[env_var_exists_and_non_empty DIE_AREA]} { return }

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set target_utilization $::env(OUTLINE_UTILIZATION)
# one tap cell of 0.46 um in every 33 um of row, as the kit's 14 um rule leaves them
set tap_share [expr {0.46 / 33.0}]
set aspect $::env(OUTLINE_ASPECT)
set margin 8.0

# the side each macro faces, by wrapper
set facings [dict create]
foreach {wrapper facing address} [concat $::plan_north $::plan_south] { dict set facings $wrapper $facing }

set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [plan_um $block [$master getWidth]]
  set height [plan_um $block [$master getHeight]]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $width * $height}]
    # one side on the core edge, where its halo lies outside the core
    lassign [plan_size $block $inst [dict get $facings [lindex [split [$inst getName] "./"] 0]]] placed_width placed_height
    set halo_area [expr {$halo_area + (2 * $placed_height + $placed_width + 2 * $::plan_halo) * $::plan_halo}]
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$twin ne "NULL" && $twin ne $master} {
    set width [plan_um $block [$twin getWidth]]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

set core_area [expr {$macro_area + $halo_area + $cell_area / ($target_utilization - $tap_share)}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

# Both bands must fit across, with at least their halos between macros. The channel height is
# checked once the macros are placed.
foreach band [list $::plan_north $::plan_south] {
  set least_width 0.0
  foreach {wrapper facing address} $band {
    lassign [plan_size $block [plan_macro $block $wrapper] $facing] placed_width placed_height
    set least_width [expr {$least_width + $placed_width + 2 * $::plan_halo}]
  }
  set core_width [expr {max($core_width, $least_width)}]
}

# Core edges: x on the 0.46 um site grid, y on the 2.72 um row grid (the floorplan snaps them
# there). The bottom edge lies 1.1 to 1.5 um above a 6.9 um line, so that the macros flush with
# it meet the top-edge rule; the top edge lies within a row above such a height, so that the
# north band can be lowered onto one with no row left above it.
proc row_edge {from low high} {
  for {set row [expr {int(ceil($from / 2.72))}]} {1} {incr row} {
    set y [expr {$row * 2.72}]
    set above [expr {fmod($y, $::plan_grid_pitch)}]
    if {$above >= $low && $above < $high} { return $y }
  }
}
lassign $::plan_top_edge low high
set core_lx [expr {ceil($margin / 0.46) * 0.46}]
set core_ux [expr {$core_lx + ceil($core_width / 0.46) * 0.46}]
set core_ly [row_edge $margin $low $high]
set core_uy [row_edge [expr {$core_ly + $core_height}] $low [expr {$high + 2.72}]]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_ux $die_uy]
puts [format "Outline: cells %.0f um2 (scan twins counted), macros %.0f um2, halos %.0f um2" \
  $cell_area $macro_area $halo_area]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
