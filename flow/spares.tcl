# SPARE CELLS
# Groups of spare cells for a metal-only ECO, placed after the first global placement so that
# the units they serve can be found by query, and before the scan chains are stitched so that
# the spare flops become links of the chains. Every spare is fixed, and all but the flops are
# dont_touch from here on. The flops stay free until the tree is built, because the tree builder
# stops on a dont_touch sink.
global block db row_list blocked site_width row_height clock_net scan_enable spare_count spare_area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {kind} {
  set master [$::db findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} { error "spares: no cell $kind" }
  return $master
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SITES
# Each full group stands at the mean place of the registers that its patterns name, or at a
# port's pins (a pattern starting with @).
set sites [dict create]
set site_ports [dict create]
foreach site $::env(SPARE_SITES) {
  lassign [split $site :] name patterns
  set xs {}
  set ys {}
  dict set site_ports $name [expr {[lsearch -all -not -glob [split $patterns ,] @*] eq ""}]
  foreach pattern [split $patterns ,] {
    if {[string index $pattern 0] eq "@"} {
      set bterm [$block findBTerm [string range $pattern 1 end]]
      if {$bterm eq "NULL"} { error "spares: no port [string range $pattern 1 end]" }
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      continue
    }
    foreach inst [$block getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || ![string match $pattern [$inst getName]]} continue
      lassign [spare_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { error "spares: nothing matches $patterns" }
  set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set sites $name $point
  puts [format "Spares: site %s at (%.1f, %.1f) from %d pins or registers" $name \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [llength $xs]]
}

# FREE SITES
# Rows are cut round the macros and their halos already. Fixed cells (taps) and the soft gap
# blockages are taken out of them, and so is each spare once placed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box xMin] [$box yMin] [$box xMax]]
}
set blocked [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $row_list {
    lassign $entry row x0 y0 x1
    if {$y0 >= [$box yMin] && $y0 < [$box yMax]} { dict lappend blocked $y0 [list [$box xMin] [$box xMax]] }
  }
}

proc spare_free {y x0 x1} {
  if {![dict exists $::blocked $y]} { return 1 }
  foreach span [dict get $::blocked $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
  }
  return 1
}

# The free place for a cell of the given width nearest to a point, at most reach away.
proc spare_place {point width reach} {
  lassign $point px py
  set best ""
  foreach entry $::row_list {
    lassign $entry row x0 y0 x1
    set dy [expr {abs($y0 + $::row_height / 2 - $py)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} continue
    set start [expr {$x0 + (max($px - $width / 2, $x0) - $x0) / $::site_width * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {$x < $x0 || $x + $width > $x1} continue
        set d [expr {$dy + abs($x + $width / 2 - $px)}]
        if {$best ne "" && $d >= [lindex $best 0]} continue
        if {[spare_free $y0 [expr {$x - $::site_width}] [expr {$x + $width + $::site_width}]]} {
          set best [list $d $row $x $y0]
        }
      }
      if {$best ne "" && $step * $::site_width > [lindex $best 0]} break
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} { return "" }
  return $best
}

# GROUPS
# A group's inputs are tied to its own tie cell, whose place is taken first so that it stands
# in the middle with a free site either side (npc.2 beside some cells). Outputs stay open.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spares: no clk or scan_en net" }
set spare_count 0
set spare_area 0

proc spare_group {name point kinds reach} {
  set block $::block
  set tie_master [spare_master conb_1]
  set spot [spare_place $point [$tie_master getWidth] $reach]
  if {$spot eq ""} { return 0 }
  lassign $spot d row x y
  set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie"]
  set cells [list [list $tie $row $x $y]]
  set low [odb::dbNet_create $block "spare_${name}_low"]
  set high [odb::dbNet_create $block "spare_${name}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set centre [list [expr {$x + [$tie_master getWidth] / 2}] [expr {$y + $::row_height / 2}]]
  dict lappend ::blocked $y [list [expr {$x - $::site_width}] [expr {$x + [$tie_master getWidth] + $::site_width}]]

  set index 0
  foreach kind $kinds {
    set master [spare_master $kind]
    set spot [spare_place $centre [$master getWidth] $reach]
    if {$spot eq ""} { error "spares: no room for $kind of group $name" }
    lassign $spot d row x y
    set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $name [incr index]]]
    lappend cells [list $inst $row $x $y]
    dict lappend ::blocked $y [list $x [expr {$x + [$master getWidth]}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $::clock_net }
        SCE { $iterm connect $::scan_enable }
        SCD {}
        RESET_B { $iterm connect $high }
        DIODE {}
        default { $iterm connect $low }
      }
    }
  }
  foreach cell $cells {
    lassign $cell inst row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    incr ::spare_count
    set ::spare_area [expr {$::spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [llength $cells]
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A group at a port on the edge takes no flop: the edge's leaves are the tree's latest
# (the port group's flops were clocked at 3.447 ns against a mean of 3.175 in run 24, trial S3).
set reach [expr {100 * $dbu}]
set placed_groups {}
dict for {name point} $sites {
  set kinds $::env(SPARE_FULL_GROUP)
  if {[dict get $site_ports $name]} { set kinds [lsearch -all -inline -not -glob $kinds sdf*] }
  if {![spare_group $name $point $kinds $reach]} { error "spares: no room at site $name" }
  lappend placed_groups $point
}

# BUFFER GROUPS
# Along the straight line between two sites, so that no hop from group to group is longer
# than the spacing.
set spacing [expr {$::env(SPARE_BUFFER_SPACING) * $dbu}]
foreach route $::env(SPARE_ROUTES) {
  lassign [split $route -] from to
  set a [dict get $sites $from]
  set b [dict get $sites $to]
  set hops [expr {int(ceil([spare_distance $a $b] / double($spacing)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set point [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $hop / $hops}] \
      [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $hop / $hops}]]
    if {![spare_group "${from}_${to}_$hop" $point $::env(SPARE_BUFFER_GROUP) $reach]} {
      error "spares: no room for buffer group $hop from $from to $to"
    }
    lappend placed_groups $point
  }
  puts [format "Spares: route %s to %s, %.0f um, %d buffer groups" $from $to \
    [expr {[spare_distance $a $b] / double($dbu)}] [expr {$hops - 1}]]
}

# GRID
# A grid group at every pitch point that has free rows within half a pitch, and no group
# nearer than half a pitch already.
set pitch [expr {$::env(SPARE_GRID_PITCH) * $dbu}]
set core [$block getCoreArea]
set grid_groups 0
for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
  for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    set point [list $gx $gy]
    set near 0
    foreach other $placed_groups {
      if {[spare_distance $other $point] < $pitch / 2} { set near 1 }
    }
    if {$near} continue
    set column [expr {($gx - [$core xMin]) / $pitch}]
    set line [expr {($gy - [$core yMin]) / $pitch}]
    if {[spare_group "grid_${column}_$line" $point $::env(SPARE_GRID_GROUP) [expr {$pitch / 2}]]} { incr grid_groups }
  }
}
puts "Spares: $grid_groups grid groups at a pitch of $::env(SPARE_GRID_PITCH) um"
puts [format "Spares: %d cells, %.1f um2" $spare_count [expr {$spare_area / double($dbu) / $dbu}]]
global_connect
