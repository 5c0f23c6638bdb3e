# BANDS
# Hooks run inside a procedure, so the plan lives in the global namespace. Each entry is a
# wrapper instance, the side that its port 0 faces and the end that its address pins stand at.
# The sample store and the delay tables are turned a quarter, with port 0 on a long side
# facing a gap and the address at the end toward the channel. The accumulators stand
# unturned, with port 0 on the long edge that faces the channel and the address at the corner
# named. Each gap between two macros of a band gets their halos, and the rest of the band's
# width is shared out before each macro and after the last in the ratios of the spaces list.
set ::plan_north {
  u_sample_lo west channel u_acc0 channel west u_sample_hi east channel
  u_delay_even west channel u_delay_odd west channel
}
set ::plan_north_spaces {58 17 17 50 25 0}
set ::plan_south {
  u_acc1 channel east u_acc5 east channel u_acc2 channel east
  u_acc3 channel east u_acc4 channel east
}
set ::plan_south_spaces {0 0 1 0 0 0}

# Ring, clock, reset and scan pins stand over the gap after this north-band macro.
set ::plan_pin_gap_after u_sample_hi

# Gaps that a turned macro's port faces hold only the flops at its pins; the logic stands in the
# channel.
set ::plan_blocked_gaps {
  {u_sample_lo u_acc0} {u_acc0 u_sample_hi} {u_sample_hi u_delay_even} {u_delay_even u_delay_odd}
  {u_acc5 u_acc2}
}

# The least channel height between two macros that face each other across it, for the image
# bus and the units that stand there.
set ::plan_least_channel 300.0

set ::plan_halo 10.0
set ::plan_grid_pitch 6.9
set ::plan_top_edge {1.1 1.5}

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
# A turned macro takes the quarter turn that puts din0 on the side it faces and addr0 at the end
# toward the channel. An unturned one takes the half turn or mirror that puts din0 on the edge
# toward the channel and addr0 at the corner named.
proc plan_orient {inst facing address channel} {
  set location [$inst getLocation]
  set orients [expr {$facing eq "channel" ? {R0 R180 MX MY} : {R90 R270 MXR90 MYR90}}]
  foreach orient $orients {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set data [[$inst findITerm "din0\[0\]"] getBBox]
    set addr [[$inst findITerm "addr0\[0\]"] getBBox]
    set data_x [expr {([$data xMin] + [$data xMax]) / 2.0}]
    set data_y [expr {([$data yMin] + [$data yMax]) / 2.0}]
    set addr_x [expr {([$addr xMin] + [$addr xMax]) / 2.0}]
    set addr_y [expr {([$addr yMin] + [$addr yMax]) / 2.0}]
    if {$facing eq "channel"} {
      set side [expr {$data_y < $mid_y ? "south" : "north"}]
      set end [expr {$addr_x < $mid_x ? "west" : "east"}]
      set wanted [list $channel $address]
    } else {
      set side [expr {$data_x < $mid_x ? "west" : "east"}]
      set end [expr {$addr_y < $mid_y ? "south" : "north"}]
      set wanted [list $facing $channel]
    }
    if {[list $side $end] eq $wanted} {
      $inst setLocation {*}$location
      return $orient
    }
  }
  error "plan: no orientation of [$inst getName] faces $facing with its address at $address"
}

# placed width and height of a wrapper's macro
proc plan_size {block inst facing} {
  set master [$inst getMaster]
  set width [plan_um $block [$master getWidth]]
  set height [plan_um $block [$master getHeight]]
  if {$facing eq "channel"} { return [list $width $height] }
  list $height $width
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
    foreach {wrapper facing address} $band {
      set inst [plan_macro $block $wrapper]
      set orient [plan_orient $inst $facing $address $channel]
      lassign [plan_size $block $inst $facing] width height
      lappend sizes [list $wrapper $inst $orient $width $height]
      set used [expr {$used + $width}]
    }
    set shares [tcl::mathop::+ {*}$spaces]
    set gaps [expr {[llength $sizes] - 1}]
    # a site for each macro is kept back for rounding onto the site grid
    set spare [expr {$core_ux - $core_lx - $used - $gaps * 2 * $::plan_halo - [llength $sizes] * 0.46}]
    if {$spare < 0} { error "plan: the band needs [format %.1f $used] um and the core is [format %.1f [expr {$core_ux - $core_lx}]] um wide" }
    set x $core_lx
    set last [lindex $sizes end 0]
    set xs {}
    foreach size $sizes space [lrange $spaces 0 end-1] {
      lassign $size wrapper inst orient width height
      if {$wrapper ne [lindex $sizes 0 0]} { set x [expr {$x + 2 * $::plan_halo}] }
      set x [expr {$x + $spare * $space / $shares}]
      set x [expr {ceil($x / 0.46 - 1e-6) * 0.46}]
      # with no space after it, the last macro is flush with the east core edge
      if {$x + $width > $core_ux || ($wrapper eq $last && [lindex $spaces end] == 0)} {
        set x [expr {$core_ux - $width}]
      }
      lappend xs $x
      set x [expr {$x + $width}]
    }

    # A turned macro moves to the nearest site that meets the left-edge rule, within its gaps'
    # halos, so that no other macro moves.
    for {set index 1} {$index < [llength $sizes] - 1} {incr index} {
      lassign [lindex $sizes $index] wrapper inst orient width height
      if {$orient ni {R90 R270 MXR90 MYR90}} continue
      set low [expr {[lindex $xs $index-1] + [lindex $sizes $index-1 3] + 2 * $::plan_halo}]
      set high [expr {[lindex $xs $index+1] - 2 * $::plan_halo - $width}]
      set x [lindex $xs $index]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15} {
        set moved [expr {$x + $step * 0.46}]
        if {$moved < $low - 1e-6 || $moved > $high + 1e-6} continue
        if {[plan_left_edge_meets $moved]} {
          lset xs $index $moved
          break
        }
      }
    }

    foreach size $sizes x $xs {
      lassign $size wrapper inst orient width height
      if {$channel eq "south"} {
        set y [plan_north_y $core_uy $height]
      } else {
        set y [plan_south_y $core_ly $height]
      }
      dict set places $wrapper [list $inst $orient $x $y $width $height]
    }
  }

  # The macros that face each other across the channel must leave it tall enough.
  foreach {north_wrapper north_facing north_address} $plan_north {
    lassign [dict get $places $north_wrapper] inst orient north_x north_y north_width
    foreach {south_wrapper south_facing south_address} $plan_south {
      lassign [dict get $places $south_wrapper] inst orient south_x south_y south_width south_height
      if {$north_x >= $south_x + $south_width || $south_x >= $north_x + $north_width} continue
      set height [expr {$north_y - $south_y - $south_height}]
      if {$height < $::plan_least_channel} {
        error "plan: $north_wrapper and $south_wrapper leave a channel of [format %.1f $height] um"
      }
    }
  }
  return $places
}

# GCELL EDGES
# The global router counts tracks in cells of 6.9 um. A macro edge that leaves only a sliver of
# such a cell free leaves the router a few tracks there that it still routes through, so the
# edges that face the channel stand a little past a cell line, into a cell that is then mostly
# free and holds the whole 1.06 um depth of the edge's pins. A south-band top edge lies 1.1 to
# 1.5 um above a line, and a north-band bottom edge 1.1 to 1.5 um below one. A turned 512x32
# is exactly 99 cells tall, so its north end then leaves only a sliver of its cell free, where
# six pins stand; the rows above it stay free for their wires. A north-band macro is lowered
# from the core edge by the least step that gets there, and a south-band one raised off it. A
# turned macro's long sides run the length of a gap, so its left edge also stands just left of
# a line, which puts its right edge just past one.
set ::plan_north_bottom {5.4 5.8}

proc plan_north_y {core_uy height} {
  lassign $::plan_north_bottom low high
  for {set step 0} {$step < 1400} {incr step} {
    set y [expr {$core_uy - $height - $step * 0.005}]
    set above [expr {fmod($y, $::plan_grid_pitch)}]
    if {$above >= $low && $above <= $high} { return $y }
  }
  error "plan: no north-band position meets the bottom-edge rule"
}

proc plan_left_edge_meets {x} {
  lassign $::plan_top_edge low high
  set before [expr {$::plan_grid_pitch - fmod($x, $::plan_grid_pitch)}]
  expr {$before >= $low && $before <= $high}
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
