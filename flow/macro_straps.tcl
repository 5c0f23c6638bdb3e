source [file join [file dirname [info script]] plan.tcl]

# MACRO STRAPS
# A turned macro has the met4 sides of its supply ring running west to east, parallel to met5,
# so the block's met5 straps land on them only by chance. Each ring side gets a met5 strap of
# its own, laid exactly over it and run out past the halo on both sides, where it crosses the
# block's met4 straps and is joined to them. Block met5 straps that come within spacing of one
# are cut back there, and pieces of them left with no via are removed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set spacing [ord::microns_to_dbu 1.6]
set reach [ord::microns_to_dbu [expr {$::plan_halo + 28.0}]]
set via_step [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]

# The grid makes one met4 to met5 via for its strap crossings and others where the unturned
# macros' rings meet met5; new vias take the one of the crossings, and every kind joins a strap.
set via4 ""
set met4_vias {}
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} continue
  lappend met4_vias $via
  if {[string match *_1600_1600_* [$via getName]]} { set via4 $via }
}
if {$via4 eq ""} { error "macro straps: the block grid made no met4 to met5 via for its strap crossings" }

# HALO STRAPS
# A block met4 strap that lies wholly in a macro's halo runs along the macro's pin column, less than
# a micron from its pins, and no cell stands there to use it. The router then finds no clean way
# into those pins, so such a strap is cut out over the halo, with its vias.
set halo [ord::microns_to_dbu $::plan_halo]
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set halo_y0 [expr {[$box yMin] - $halo}]
  set halo_y1 [expr {[$box yMax] + $halo}]
  foreach {side_x0 side_x1} [list [expr {[$box xMin] - $halo}] [$box xMin] [$box xMax] [expr {[$box xMax] + $halo}]] {
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      foreach swire [$net getSWires] {
        set strips {}
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $met4 || [$shape dx] > [$shape dy]} continue
          if {[$shape xMin] < $side_x0 || [$shape xMax] > $side_x1} continue
          if {[$shape yMax] <= $halo_y0 || [$shape yMin] >= $halo_y1} continue
          lappend strips $shape
        }
        foreach shape $strips {
          set x0 [$shape xMin]
          set x1 [$shape xMax]
          set y0 [$shape yMin]
          set y1 [$shape yMax]
          set type [$shape getWireShapeType]
          foreach via_wire [$net getSWires] {
            foreach via [$via_wire getWires] {
              if {![$via isVia]} continue
              set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
              set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
              if {$via_x > $x0 && $via_x < $x1 && $via_y > $halo_y0 && $via_y < $halo_y1} { odb::dbSBox_destroy $via }
            }
          }
          odb::dbSBox_destroy $shape
          if {$y0 < $halo_y0} { odb::dbSBox_create $swire $met4 $x0 $y0 $x1 $halo_y0 $type }
          if {$y1 > $halo_y1} { odb::dbSBox_create $swire $met4 $x0 $halo_y1 $x1 $y1 $type }
          incr cut
        }
      }
    }
  }
}
puts "Macro straps: $cut block met4 straps cut out of macro halos"

# RING SIDES
# {net x0 y0 x1 y1 ring_x0 ring_x1}, with x0 and x1 the strap's ends
set straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set box [$inst getBBox]
  foreach pin {vccd1 vssd1} net {VDD VSS} {
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry layer shape
      if {[$layer getName] ne "met4"} continue
      if {[$shape dx] < [$shape dy]} { error "macro straps: [$inst getName] is not turned" }
      lappend straps [list $net \
        [expr {max([$box xMin] - $reach, [$core xMin])}] [$shape yMin] \
        [expr {min([$box xMax] + $reach, [$core xMax])}] [$shape yMax] \
        [$shape xMin] [$shape xMax]]
    }
  }
}

# Straps of different nets that would meet in a gap stop short of its middle.
set count [llength $straps]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $straps $i] net x0 y0 x1 y1 ring_x0 ring_x1
  foreach other $straps {
    lassign $other other_net other_x0 other_y0 other_x1 other_y1 other_ring_x0 other_ring_x1
    if {$other_y0 >= $y1 + $spacing || $other_y1 <= $y0 - $spacing} continue
    # straps of one net that overlap merge; those that miss by less than the spacing are cut too
    if {$other_net eq $net && $other_y0 < $y1 && $other_y1 > $y0} continue
    if {$other_ring_x0 >= $ring_x1} {
      set middle [expr {($ring_x1 + $other_ring_x0) / 2}]
      set x1 [expr {min($x1, $middle - $spacing)}]
    } elseif {$other_ring_x1 <= $ring_x0} {
      set middle [expr {($other_ring_x1 + $ring_x0) / 2}]
      set x0 [expr {max($x0, $middle + $spacing)}]
    }
  }
  lset straps $i [list $net $x0 $y0 $x1 $y1 $ring_x0 $ring_x1]
}

# BLOCK MET5 CUTS
proc overlaps {a0 a1 b0 b1} { expr {$a0 < $b1 && $b0 < $a1} }

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set pieces {}
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
      set keep [list [list [$shape xMin] [$shape xMax]]]
      foreach strap $straps {
        lassign $strap strap_net x0 y0 x1 y1
        if {![overlaps [$shape yMin] [$shape yMax] [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]} continue
        set cut0 [expr {$x0 - $spacing}]
        set cut1 [expr {$x1 + $spacing}]
        set kept {}
        foreach span $keep {
          lassign $span from to
          if {![overlaps $from $to $cut0 $cut1]} { lappend kept $span; continue }
          if {$from < $cut0} { lappend kept [list $from $cut0] }
          if {$to > $cut1} { lappend kept [list $cut1 $to] }
        }
        set keep $kept
      }
      if {$keep eq [list [list [$shape xMin] [$shape xMax]]]} continue
      lappend pieces [list $shape $keep]
    }
    foreach piece $pieces {
      lassign $piece shape keep
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      foreach span $keep {
        lassign $span from to
        odb::dbSBox_create $swire $met5 $from $y0 $to $y1 $type
      }
    }
  }
}

# Vias left under a cut, and met5 pieces left with no via, go.
proc via_boxes {net vias} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] in $vias} { lappend boxes $shape }
    }
  }
  return $boxes
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set metal {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $met5} { lappend metal $shape }
    }
  }
  set vias [via_boxes $net $met4_vias]
  foreach via $vias {
    set covered 0
    foreach shape $metal {
      if {[$shape xMin] <= [$via xMin] && [$shape xMax] >= [$via xMax] && [$shape yMin] <= [$via yMin] && [$shape yMax] >= [$via yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} { odb::dbSBox_destroy $via }
  }
  set vias [via_boxes $net $met4_vias]
  foreach shape $metal {
    set joined 0
    foreach via $vias {
      if {[overlaps [$shape xMin] [$shape xMax] [$via xMin] [$via xMax]] && [overlaps [$shape yMin] [$shape yMax] [$via yMin] [$via yMax]]} {
        set joined 1
        break
      }
    }
    if {!$joined} { odb::dbSBox_destroy $shape }
  }
}

# STRAPS AND VIAS
# Vias every 10 um along the ring side, and one at each block met4 strap of the same net that
# the strap crosses.
set placed 0
foreach strap $straps {
  lassign $strap net_name x0 y0 x1 y1 ring_x0 ring_x1
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $met5 $x0 $y0 $x1 $y1 STRIPE
  set middle_y [expr {($y0 + $y1) / 2}]
  for {set x [expr {$ring_x0 + $via_step / 2}]} {$x < $ring_x1} {incr x $via_step} {
    odb::dbSBox_create $swire $via4 $x $middle_y STRIPE
  }
  # a block strap that stops just short of the ring side, at the last rail of its net, is
  # lengthened over it
  set row [ord::microns_to_dbu 2.72]
  set crossings {}
  foreach other [$net getSWires] {
    if {$other eq $swire} continue
    foreach shape [$other getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met4 || [$shape dx] > [$shape dy]} continue
      if {[$shape xMin] < $x0 || [$shape xMax] > $x1} continue
      if {[$shape yMax] < $y0 - $row || [$shape yMin] > $y1 + $row} continue
      lappend crossings [list $other [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach crossing $crossings {
    lassign $crossing other left bottom right top
    if {$bottom > $y0 || $top < $y1} {
      odb::dbSBox_create $other $met4 $left [expr {min($bottom, $y0)}] $right [expr {max($top, $y1)}] STRIPE
    }
    odb::dbSBox_create $swire $via4 [expr {($left + $right) / 2}] $middle_y STRIPE
  }
  set crossings [llength $crossings]
  if {!$crossings} { error "macro straps: the $net_name strap at y [ord::dbu_to_microns $y0] reaches no block met4 strap" }
  incr placed
}
puts "Macro straps: $placed met5 straps over turned macro rings"

# SUPPLY PINS
# The cuts leave the block pins out of step with the straps, so they are made again: every met5
# shape of a supply net is a pin.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

source [file join [file dirname [info script]] check_grid.tcl]
