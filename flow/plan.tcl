# BANDS
# Hooks run inside a procedure, so the plan lives in the global namespace. Each entry is a
# wrapper instance and the side that its port 0 faces. The spare width of a band is shared out
# before each macro and after the last in the ratios of the spaces list.
set ::plan_north {u_sample_lo west u_sample_hi west u_acc0 east u_acc1 west u_acc2 west}
set ::plan_north_spaces {1.6 1.0 1.2 1.6 1.0 0.0}
set ::plan_south {u_acc3 east u_acc4 west u_acc5 west u_delay_even west u_delay_odd west}
set ::plan_south_spaces {0.0 1.6 1.0 1.0 1.0 0.0}

# Ring, clock, reset and scan pins stand over the gap after this north-band macro.
set ::plan_pin_gap_after u_sample_hi

# Gaps between macros of a band hold only the flops at the macro pins; the logic stands in the
# middle channel and the west strip.
set ::plan_blocked_gaps {
  {u_sample_lo u_sample_hi} {u_sample_hi u_acc0} {u_acc0 u_acc1} {u_acc1 u_acc2}
  {u_acc3 u_acc4} {u_acc4 u_acc5} {u_acc5 u_delay_even} {u_delay_even u_delay_odd}
}

set ::plan_halo 10.0
set ::plan_grid_pitch 6.9
set ::plan_top_edge {0.8 1.5}

# MACRO LOOKUP
# The macro cell sits inside its wrapper, so the wrapper name is the first part of its name.
proc plan_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[lindex [split [$inst getName] "./"] 0] eq $wrapper} { return $inst }
  }
  error "plan: no macro inside $wrapper"
}

proc plan_um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

# ORIENTATION
# Tries the four quarter turns and keeps the one that puts din0 on the wanted side and addr0
# at the end toward the middle channel.
proc plan_orient {inst facing channel} {
  set location [$inst getLocation]
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set data [[$inst findITerm "din0\[0\]"] getBBox]
    set address [[$inst findITerm "addr0\[0\]"] getBBox]
    set data_x [expr {([$data xMin] + [$data xMax]) / 2.0}]
    set address_y [expr {([$address yMin] + [$address yMax]) / 2.0}]
    set side [expr {$data_x < $mid_x ? "west" : "east"}]
    set end [expr {$address_y < $mid_y ? "south" : "north"}]
    if {$side eq $facing && $end eq $channel} {
      $inst setLocation {*}$location
      return $orient
    }
  }
  error "plan: no quarter turn of [$inst getName] faces $facing with its address $channel"
}

# PLACES
# Returns {wrapper {inst orient x y width height}} in microns, lower left corners.
proc plan_places {block} {
  global plan_north plan_north_spaces plan_south plan_south_spaces plan_grid_pitch plan_top_edge
  set core [$block getCoreArea]
  set core_lx [plan_um $block [$core xMin]]
  set core_ux [plan_um $block [$core xMax]]
  set core_ly [plan_um $block [$core yMin]]
  set core_uy [plan_um $block [$core yMax]]
  set places {}
  foreach {band spaces channel} [list $plan_north $plan_north_spaces south $plan_south $plan_south_spaces north] {
    set sizes {}
    set used 0.0
    foreach {wrapper facing} $band {
      set inst [plan_macro $block $wrapper]
      set orient [plan_orient $inst $facing $channel]
      set master [$inst getMaster]
      # a quarter turn swaps width and height
      set width [plan_um $block [$master getHeight]]
      set height [plan_um $block [$master getWidth]]
      lappend sizes [list $wrapper $inst $orient $width $height]
      set used [expr {$used + $width}]
    }
    set shares [tcl::mathop::+ {*}$spaces]
    set spare [expr {$core_ux - $core_lx - $used}]
    if {$spare < 0} { error "plan: the band needs [format %.1f $used] um and the core is [format %.1f [expr {$core_ux - $core_lx}]] um wide" }
    set x $core_lx
    set last [lindex $sizes end 0]
    foreach size $sizes space [lrange $spaces 0 end-1] {
      lassign $size wrapper inst orient width height
      set x [expr {$x + $spare * $space / $shares}]
      set x [expr {round($x / 0.46) * 0.46}]
      # with no space after it, the last macro is flush with the east core edge
      if {$x + $width > $core_ux || ($wrapper eq $last && [lindex $spaces end] == 0)} {
        set x [expr {$core_ux - $width}]
      }
      if {$channel eq "south"} {
        set y [expr {[plan_north_top $core_uy] - $height}]
      } else {
        set y [plan_south_y $core_ly $height]
      }
      dict set places $wrapper [list $inst $orient $x $y $width $height]
      set x [expr {$x + $width}]
    }
  }
  return $places
}

# The router needs each SRAM top edge 0.8 to 1.5 um above a multiple of 6.9 um. A north-band
# macro is lowered from the core edge, and a south-band one raised off it, by the least step
# that gets there; the outline keeps that step under one row, so no row is left beside it.
proc plan_north_top {core_uy} {
  lassign $::plan_top_edge low high
  for {set step 0} {$step < 545} {incr step} {
    set top [expr {$core_uy - $step * 0.005}]
    set above [expr {fmod($top, $::plan_grid_pitch)}]
    if {$above >= $low && $above <= $high} { return $top }
  }
  error "plan: no north-band position meets the top-edge rule within a row of the core edge"
}


proc plan_south_y {core_ly height} {
  lassign $::plan_top_edge low high
  for {set step 0} {$step < 1400} {incr step} {
    set y [expr {$core_ly + $step * 0.005}]
    set above [expr {fmod($y + $height, $::plan_grid_pitch)}]
    if {$above >= $low && $above <= $high} { return $y }
  }
  error "plan: no south-band position meets the top-edge rule"
}
