source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set places [plan_places $block]

# MACROS
dict for {wrapper place} $places {
  lassign $place inst orient x y width height
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-14s %-6s at %8.2f %8.2f, bottom %.2f um and top %.2f um past a %.1f um line, left edge %.2f um before one" \
    $wrapper $orient $x $y [expr {fmod($y, $::plan_grid_pitch)}] [expr {fmod($y + $height, $::plan_grid_pitch)}] \
    $::plan_grid_pitch [expr {$::plan_grid_pitch - fmod($x, $::plan_grid_pitch)}]]
}

# HALOS
# The halo turns with the macro, so it is the same on all four sides; beyond a core edge it
# does no harm.
set halo [ord::microns_to_dbu $::plan_halo]
dict for {wrapper place} $places {
  odb::dbBox_create [lindex $place 0] $halo $halo $halo $halo
}
