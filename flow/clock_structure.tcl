source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [plan_um $block [$core xMin]]
set core_ux [plan_um $block [$core xMax]]
set core_uy [plan_um $block [$core yMax]]
set core_middle [plan_um $block [expr {([$core yMin] + [$core yMax]) / 2}]]

proc box_um {block box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { plan_um $block $value }
}

proc place_center {block inst x y} {
  set master [$inst getMaster]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {block name cell x y input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  place_center $block $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# One buffer for each macro clock pin, placed at the pin, so that no buffer's wire runs the
# macro's length: an SRAM's port 0 and port 1 clock pins stand at opposite corners, and with one
# buffer for both, the wire to clk1 gave 0.854 ns of slew at the slow corner (0.75 allowed).
# Returns the buffers and their output nets; the caller gives each buffer's input net.
proc macro_pin_buffer {block iterm input} {
  set macro [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  lassign [box_um $block [$iterm getBBox]] lx ly ux uy
  set wrapper [lindex [split [$macro getName] "./"] 0]
  set net [clock_net $block clk_macro_${wrapper}_$pin]
  move_sink $iterm $net
  set buffer [clock_buffer $block clk_macro_${wrapper}_$pin sky130_fd_sc_hd__clkbuf_16 \
    [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $input $net]
  list $buffer $net
}

proc drives_clock {inst} {
  set outputs [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
  expr {1 in [lmap pin $outputs { sta::is_clock $pin }]}
}

# CLOCK PORT AND SINKS
# Sinks are taken off the port net here and hung on the trunk below. A sink that drives a clock
# of its own is a clock gate; its registers form its group.
set port [lindex [get_property [get_clocks clk] sources] 0]
set port_term [$block findBTerm [get_name $port]]
set port_net [$port_term getNet]
lassign [box_um $block [$port_term getBBox]] pin_lx pin_ly pin_ux pin_uy
set pin_x [expr {($pin_lx + $pin_ux) / 2}]

set gates {}
set registers {}
set macro_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_pins $iterm
  } elseif {[drives_clock $inst]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "Clock structure: [$port_net getName] has [llength $gates] clock gates, [llength $registers] free registers and [llength $macro_pins] macro clock pins"

# BUILDER'S OWN TREE
# With CLOCK_TREE = builder the tree builder takes every register and gate of both clocks from
# the port, and only the macro clock pins get the buffers below, hung on the built tree by the
# balance after it.
if {$::env(CLOCK_TREE) eq "builder"} {
  set trunk {}
  set trunk_nets {}
  foreach iterm $macro_pins {
    lassign [macro_pin_buffer $block $iterm $port_net] buffer net
    lappend trunk $buffer
    lappend trunk_nets $net
  }
  detailed_placement
  foreach inst $trunk {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach net $trunk_nets { $net setDoNotTouch 1 }
  set clock_buffers [lmap size {1 2 4 8 16} { string cat sky130_fd_sc_hd__clkbuf_ $size }]
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -no_inverters -buf_list {$clock_buffers}"
  puts "Clock structure: the builder's own tree, [llength $trunk] macro clock buffers"
  return
}

# CHANNEL AND PIN GAP
# The trunk runs straight along the middle channel at the middle of the height that is clear of
# both bands over the whole width. The entry comes down the gap of the north band under the pin.
set north_low $core_uy
set south_high 0.0
set gap_lx $core_lx
set gap_ux $core_ux
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lassign [box_um $block [$inst getBBox]] lx ly ux uy
  if {($ly + $uy) / 2 > $core_middle} {
    set north_low [expr {min($north_low, $ly)}]
    if {$ux <= $pin_x} { set gap_lx [expr {max($gap_lx, $ux)}] }
    if {$lx >= $pin_x} { set gap_ux [expr {min($gap_ux, $lx)}] }
  } else {
    set south_high [expr {max($south_high, $uy)}]
  }
}
if {$north_low - $south_high < 2 * $::plan_halo} {
  error "clock structure: the bands leave no straight channel ([format %.1f $south_high] to [format %.1f $north_low] um)"
}
set trunk_y [expr {($north_low + $south_high) / 2}]
set entry_x [expr {($gap_lx + $gap_ux) / 2}]
puts [format "Clock structure: entry down the gap %.1f to %.1f um, trunk at y %.1f um" $gap_lx $gap_ux $trunk_y]

# TRUNK
# A root buffer under the pin drives the entry down the gap. Tap buffers stand at the middle of
# equal slices of the core width and drive the tap nets. Arm buffers at the foot of the entry
# drive the taps in pairs, nearest first, so that no arm carries more than two taps; with one
# arm a side the east arm's slew reached 0.67 ns on global routes. The trunk nets get no
# non-default rule: with double spacing they took more of the channel's horizontal tracks and
# detoured further on global routes.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tap_count 8
set taps_per_arm 2

set entry [clock_net $block clk_entry]
set root [clock_buffer $block clk_root $trunk_cell $entry_x [expr {$core_uy - 10}] $port_net $entry]
set trunk [list $root]
set trunk_nets [list $entry]

set slice [expr {($core_ux - $core_lx) / $tap_count}]
set places {}
for {set index 0} {$index < $tap_count} {incr index} {
  set x [expr {$core_lx + ($index + 0.5) * $slice}]
  lappend places [list $index $x [expr {abs($x - $entry_x)}] [expr {$x < $entry_x ? "west" : "east"}]]
}

set taps {}
foreach side {west east} {
  set side_places [lsort -real -index 2 [lmap place $places { if {[lindex $place 3] ne $side} continue; set place }]]
  for {set first 0} {$first < [llength $side_places]} {incr first $taps_per_arm} {
    set name clk_arm_${side}_[expr {$first / $taps_per_arm}]
    set arm [clock_net $block $name]
    lappend trunk [clock_buffer $block $name $trunk_cell $entry_x $trunk_y $entry $arm]
    lappend trunk_nets $arm
    foreach place [lrange $side_places $first [expr {$first + $taps_per_arm - 1}]] {
      lassign $place index x
      set tap [clock_net $block clk_tap_$index]
      lappend trunk [clock_buffer $block clk_tap_$index $trunk_cell $x $trunk_y $arm $tap]
      lappend taps [list $tap $x $trunk_y $arm]
    }
  }
}

proc nearest_tap {taps x y} {
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc inst_center {block inst} {
  lassign [box_um $block [$inst getBBox]] lx ly ux uy
  list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}

# CLOCK GATES
# Each gate moves to the centroid of its registers. A gate whose registers span more than two
# tap slices needs the deepest tree behind it, so it takes an arm feed: a second buffer beside
# the arm of its nearest tap, on the entry, that drives such gates alone, so that they get the
# clock a stage ahead of the taps without loading the arm. Hung on the arms themselves, their
# wires slowed the arms and every tap behind them (trial K9: the far west arm at 0.369 pF). A
# gate that spans more than one slice takes a gate feed: a buffer beside its nearest tap, on the
# same arm, that drives such gates alone, so that they get the clock at the taps' stage without
# the builder's levels. Under the taps, the builder brought the free registers of tap 0 to the
# time of its window slot gates' trees, which set the insertion (trial K6); on the arms, the 66
# gates' wires slowed the arms' edges to 0.76 ns at the gates (trial K8). Every other gate takes
# the tap nearest to it.
proc arm_feed {block taps tap} {
  upvar 1 trunk trunk trunk_nets trunk_nets entry entry entry_x entry_x trunk_y trunk_y
  set arm [lindex [lsearch -inline -index 0 $taps $tap] 3]
  set name [$arm getName]_gates
  set feed [$block findNet $name]
  if {$feed ne "NULL"} { return $feed }
  set feed [clock_net $block $name]
  lappend trunk [clock_buffer $block $name sky130_fd_sc_hd__clkbuf_16 $entry_x $trunk_y $entry $feed]
  lappend trunk_nets $feed
  return $feed
}
proc gate_feed {block taps tap} {
  upvar 1 trunk trunk trunk_nets trunk_nets
  lassign [lsearch -inline -index 0 $taps $tap] net x y arm
  set name [regsub {^clk_tap_} [$net getName] clk_gfeed_]
  set feed [$block findNet $name]
  if {$feed ne "NULL"} { return $feed }
  set feed [clock_net $block $name]
  lappend trunk [clock_buffer $block $name sky130_fd_sc_hd__clkbuf_16 $x $y $arm $feed]
  lappend trunk_nets $feed
  return $feed
}
set gated_nets {}
foreach iterm $gates {
  set gate [$iterm getInst]
  set xs {}
  set ys {}
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    lappend gated_nets [$output getNet]
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [inst_center $block [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "clock structure: [$gate getName] clocks no register"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  place_center $block $gate $x $y
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {$span > $slice} {
    set tap [nearest_tap $taps $x $y]
    if {$span > 2 * $slice} {
      set feed [arm_feed $block $taps $tap]
    } else {
      set feed [gate_feed $block $taps $tap]
    }
    move_sink $iterm $feed
    puts [format "Clock structure: %s spans %.0f um and takes %s" [$gate getName] $span [$feed getName]]
  } else {
    move_sink $iterm [nearest_tap $taps $x $y]
  }
}

# FREE REGISTERS
foreach iterm $registers {
  lassign [inst_center $block [$iterm getInst]] x y
  move_sink $iterm [nearest_tap $taps $x $y]
}

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own at the pin. It hangs on the clock port, which the
# builder does not build, until the tree is built; the hook after the tree moves its input to a
# net whose arrival matches the flops at that port's pins. Hung on the nearest tap instead, the
# buffers were sinks of the tap trees, which the builder built out towards the macro pins and
# balanced with them, and which lost those sinks after the tree.
foreach iterm $macro_pins {
  lassign [macro_pin_buffer $block $iterm $port_net] buffer net
  lappend trunk $buffer
  lappend trunk_nets $net
}
lappend trunk_nets $port_net

# LEGALIZE
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets { $net setDoNotTouch 1 }

# GATED BRANCHES
# The builder builds the tree behind each gate of both clocks first, so that the tap trees and
# the ring_clk tree can then balance the gates, with the time behind them, against the free
# registers. These trees take no inverters, because the flow copies every clock inverter next to
# its registers before the main build (7,764 copies in a trial). The list of clock buffers cut
# the large signal buffers that the builder takes for them, though it does not bar them.
set ring_port [lindex [get_property [get_clocks ring_clk] sources] 0]
set ring_net [[$block findBTerm [get_name $ring_port]] getNet]
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![drives_clock $inst]} continue
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend gated_nets [$output getNet] }
  }
}
set gated_names [lsort -unique [lmap net $gated_nets { $net getName }]]
set clock_buffers [lmap size {1 2 4 8 16} { string cat sky130_fd_sc_hd__clkbuf_ $size }]
clock_tree_synthesis {*}$::env(CTS_ARGS) -no_inverters -buf_list $clock_buffers -clk_nets $gated_names

# TAPS AND RING CLOCK
set builder_nets [concat [lmap tap $taps { [lindex $tap 0] getName }] [$ring_net getName]]
puts "Clock structure: [llength $trunk] placed clock buffers, the builder takes [llength $builder_nets] nets"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$builder_nets}"
