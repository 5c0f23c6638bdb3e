# CHANNEL CUTS
# For each vertical cut through the middle channel, the signal nets whose pins lie on both sides
# of it, by the unit that drives them, against the horizontal tracks that the channel offers
# there on met1 and met3. Nets of the clock tree are counted apart.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 100.0}]

# CHANNEL HEIGHT
# The channel at x runs from the top of the south-band macro below x to the bottom of the
# north-band macro above it, or to the core edge where no macro stands. A cut in a gap between
# two macros of a band is bounded by the lower of the two, since the gap itself holds only the
# pin nets that run along it.
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_mid [expr {($core_ly + $core_uy) / 2.0}]
set gap_reach 100.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $macros] == 0} { error "channel cuts: no macros in $::env(ODB_FILE)" }

proc channel_at {x} {
  set low $::core_ly
  set high $::core_uy
  foreach side {inside gap} {
    foreach macro $::macros {
      lassign $macro name lx ux ly uy
      set reach [expr {$side eq "inside" ? 0.0 : $::gap_reach}]
      if {$x < $lx - $reach || $x > $ux + $reach} continue
      if {$side eq "gap" && ($uy < $::core_mid ? $low > $::core_ly : $high < $::core_uy)} continue
      if {$uy < $::core_mid} { set low [expr {max($low, $uy)}] } else { set high [expr {min($high, $ly)}] }
    }
  }
  list $low $high
}

# UNIT OF A NET
# The unit of the net's driver; a net that a port drives is named by the port.
source [file join [file dirname [info script]] unit_labels.tcl]
set labels [unit_labels $block]
proc net_unit {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set top [lindex [split [$inst getName] "./"] 0]
      if {[regexp {^u_acc[0-9]} $top]} { return "accumulator read data" }
      return "$top read data"
    }
    if {![dict exists $::labels $inst]} { return "unlabelled" }
    set label [dict get $::labels $inst]
    if {$label eq ""} { return "unlabelled" }
    return $label
  }
  foreach bterm [$net getBTerms] { return "port [regsub {\[.*} [$bterm getName] {}]" }
  return "undriven"
}

# PIN EXTENTS
set nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set kind [expr {$type eq "CLOCK" || [string match clknet* [$net getName]] ? "clock tree" : [net_unit $net]}]
  lappend nets [list [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}] $kind \
    [expr {[lindex $ys 0] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
}

# CUTS
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
puts [format "%-8s %-9s %-7s %-7s %-7s  %s" "Cut x" "Channel" "met1" "met3" "Nets" "By driving unit"]
for {set x [expr {$core_lx + $step}]} {$x < $core_ux} {set x [expr {$x + $step}]} {
  lassign [channel_at $x] low high
  set height [expr {$high - $low}]
  set counts [dict create]
  set total 0
  foreach net $nets {
    lassign $net lx ux kind ly uy
    # a net with every pin above the channel, or every pin below it, crosses in a gap
    if {$ly > $high || $uy < $low} continue
    if {$lx < $x && $ux > $x} {
      dict incr counts $kind
      incr total
    }
  }
  set units {}
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 3} { lappend units "$kind $count" }
  }
  puts [format "%-8.0f %-9.1f %-7d %-7d %-7d  %s" $x $height \
    [expr {int($height / 0.34)}] [expr {int($height / 0.68)}] $total [join $units ", "]]
}

# MACRO PINS
# Connected signal pins of each macro by the side they stand on, for the pin demand of each gap.
puts [format "%-24s %-6s %6s %6s %6s %6s" "Macro" "Orient" "West" "East" "South" "North"]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]] {
  set box [$inst getBBox]
  set sides [dict create West 0 East 0 South 0 North 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list West [expr {$x - [$box xMin]}] East [expr {[$box xMax] - $x}] \
      South [expr {$y - [$box yMin]}] North [expr {[$box yMax] - $y}]]
    dict incr sides [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }
  puts [format "%-24s %-6s %6d %6d %6d %6d" [$inst getName] [$inst getOrient] \
    [dict get $sides West] [dict get $sides East] [dict get $sides South] [dict get $sides North]]
}

# UNIT MAP
# Cell centres by unit, for the picture of where each unit was placed.
if {[info exists ::env(UNIT_CELLS)]} {
  set out [open $::env(UNIT_CELLS) w]
  dict for {inst label} $labels {
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $out [format "%.1f %.1f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {$label eq "" ? "unlabelled" : $label}]]
  }
  close $out
}
