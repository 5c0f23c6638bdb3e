# GAP CLEARING
# The soft blockages keep logic out of the gaps during global placement, but repair and its
# buffering can bring some back. Before legalization each such cell is moved to the mouth of
# its gap, a few rows into the channel, so that legalization does not put it back. Flops, their
# hold multiplexers, ties, taps and repeaters stay.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row [ord::microns_to_dbu 2.72]
set kept {__(s?e?df|tapvpwrvgnd|conb|buf|bufbuf|clkbuf|inv|clkinv|dly|clkdly)}

# true when every load of the cell's output, through repeaters, is a flop's D pin
proc holds_a_flop {inst kept} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set loads 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
      set kind [[[$iterm getInst] getMaster] getName]
      if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dly|clkdly)} $kind]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
        continue
      }
      if {![regexp {__s?e?df} $kind] || [[$iterm getMTerm] getName] ne "D"} { return 0 }
      incr loads
    }
    if {[$net getBTerms] ne ""} { return 0 }
  }
  return [expr {$loads > 0}]
}

# A gap reaches to the die edge, since global placement can leave a cell near a pin above the
# core, where legalization then puts it into the gap's top row.
set die [$block getDieArea]
set gaps {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box yMin] > $middle} {
    lappend gaps [list [$box xMin] [$box yMin] [$box xMax] [$die yMax]]
  } else {
    lappend gaps [list [$box xMin] [$die yMin] [$box xMax] [$box yMax]]
  }
}
# Cells within two rows of a gap's mouth are moved as well, since legalization can push them
# into its first row.
set reach [expr {2 * $row}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
  if {[regexp $kept [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach gap $gaps {
    lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
    if {$x < $gap_x0 || $x > $gap_x1 || $y < $gap_y0 - $reach || $y > $gap_y1 + $reach} continue
    if {[holds_a_flop $inst $kept]} break
    if {$gap_y0 > $middle} {
      set to [expr {$gap_y0 - 4 * $row}]
    } else {
      set to [expr {$gap_y1 + 3 * $row}]
    }
    $inst setLocation [$box xMin] $to
    incr moved
    break
  }
}
puts "Gaps: $moved logic cells moved to the mouths of their gaps"

# A tie cell keeps one free site each side, because some neighbours break the n-well rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
