source [file join [file dirname [info script]] macro_pins.tcl]
set block [ord::get_db_block]
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
                 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set tolerance 0.02

proc late_rise {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock balance: [$net getName] has no driver"
}

proc drives_clock {inst} {
  set outputs [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
  expr {1 in [lmap pin $outputs { sta::is_clock $pin }]}
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "clock balance: [$inst getName] drives nothing"
}

# Register clock pins below a net, through every cell that passes the clock on.
proc branch_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      if {[drives_clock $inst]} {
        lappend nets [[clock_output $inst] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc mean_late_rise {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [late_rise $iterm]}] }
  expr {$sum / [llength $iterms]}
}

# DELAY PADS
# Delay cells go in front of a branch, the longest first, for as long as the branch stays within
# the tolerance of its goal; a cell that overshoots is taken out again.
proc add_pad {block input cell name} {
  set net [$input getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set pad_net [odb::dbNet_create $block $name]
  $pad_net setSigType CLOCK
  set box [[$input getInst] getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  $input disconnect
  $input connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  return $pad
}

proc remove_pad {input pad} {
  set net [[$pad findITerm A] getNet]
  set pad_net [[$pad findITerm X] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
}

proc pad_branch {block input probe goal cells tolerance} {
  set pads {}
  foreach cell $cells {
    while {[late_rise $probe] < $goal - $tolerance} {
      set pad [add_pad $block $input $cell [[$input getInst] getName]_pad[llength $pads]]
      estimate_parasitics -placement
      if {[late_rise $probe] > $goal + $tolerance} {
        remove_pad $input $pad
        estimate_parasitics -placement
        break
      }
      lappend pads $pad
    }
  }
  return $pads
}

# The last step below a pad is set by the size of the branch buffer.
proc trim_branch {buffer probe goal sizes} {
  set best [[$buffer getMaster] getName]
  set best_error [expr {abs([late_rise $probe] - $goal)}]
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([late_rise $probe] - $goal)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
}

# A tap buffer keeps a size of 8 or more: with 4, a tap's slew reached 0.66 ns on the final
# global routes. A macro buffer keeps 16: when one buffer served both clock pins, its wire ran
# the macro's length to clk1, and with 8 that pin's slew came to 0.78 ns after extraction; each
# pin now has its own buffer, which may still stand up to 700 um from its pin.
proc trim_sizes {inst least} {
  set family [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]
  set sizes [lmap cell [get_lib_cells ${family}_*] { get_name $cell }]
  if {[string match *clkbuf $family]} {
    set sizes [lmap size $sizes { if {[regsub {.*_} $size {}] < $least} continue; set size }]
  }
  return $sizes
}

# The trunk is kept from repair by dont_touch, which also bars the edits below, so the mark is
# lifted for the balance and set again at the end.
set kept {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![$object isDoNotTouch]} continue
  $object setDoNotTouch 0
  lappend kept [$object getName]
}

# The ungated part of a tap tree: the nets that a macro clock buffer may take its clock from.
proc ungated_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
      set output [clock_output $inst]
      if {[lsearch [lmap pin [[$output getNet] getITerms] { [[$pin getInst] getMaster] getType }] BLOCK] < 0} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc hang_macro {block buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set box [[[net_driver $net] getInst] getBBox]
  $buffer setPlacementStatus PLACED
  $buffer setLocation [$box xMin] [$box yMin]
  estimate_parasitics -placement
}

# MACRO BUFFERS OFF THE PORT
# The macro clock buffers hang on the clock port while the tree is built, so that the builder
# leaves them out of the tap trees. On the port, their wires across the core slowed the root by
# some 10 ns, so before any arrival is read each one moves beside the driver of the ungated tree
# net nearest to its pin, and is hung there; the choice below then aims it.
proc ungated_tree_nets {block} {
  set taps [get_nets -quiet clk_tap_*]
  set roots [expr {[llength $taps] ? $taps : [get_nets -of_objects [get_ports [get_property [get_clocks clk] sources]]]}]
  set found {}
  foreach net $roots {
    foreach net [ungated_nets [sta::sta_to_db_net $net]] {
      if {[catch {net_driver $net} driver]} continue
      lappend found [list $net $driver]
    }
  }
  return $found
}
set port_net [[$block findBTerm [get_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
set tree_nets [ungated_tree_nets $block]
foreach iterm [$port_net getITerms] {
  set buffer [$iterm getInst]
  if {![string match clk_macro_* [$buffer getName]]} continue
  set pin [lindex [lmap sink [[[$buffer findITerm X] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] getType] ne "BLOCK"} continue
    set sink
  }] 0]
  lassign [$pin getAvgXY] ok x y
  set best ""
  set best_distance 1e18
  foreach candidate $tree_nets {
    lassign $candidate net driver
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  set box [[[net_driver $best] getInst] getBBox]
  $buffer setPlacementStatus PLACED
  $buffer setLocation [$box xMin] [$box yMin]
}
estimate_parasitics -placement

# BRANCH BALANCE
# The builder balances each tap on its own, and the gates on the arm feeds and the gate feeds
# have none. Every branch on the nets that feed the taps, on the arm feeds and on the gate feeds,
# a tap buffer or a gate, is brought to the latest one by pads in front of it.
set feeds {}
set taps [get_nets -quiet clk_tap_*]
foreach tap $taps {
  set buffer [[net_driver [sta::sta_to_db_net $tap]] getInst]
  lappend feeds [[$buffer findITerm A] getNet]
}
foreach feed [get_cells -quiet {clk_gfeed_* clk_arm_*_gates}] {
  lappend feeds [[clock_output [sta::sta_to_db_inst $feed]] getNet]
}
set branches {}
foreach feed [lsort -unique $feeds] {
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] || [string match clk_gfeed_* [[$iterm getInst] getName]]} continue
    set registers [branch_registers [[clock_output [$iterm getInst]] getNet]]
    if {[llength $registers]} { lappend branches [list $iterm $registers [mean_late_rise $registers]] }
  }
}
# The target is the latest branch's mean less a share of the skew target: on trials K11 and K13
# two small gated branches (window slot 0, 64 registers at 3.220 ns, and the ingress stage 2 gate,
# 73 at 3.203 ns) stood above all the others (the next at 3.130 ns), and the sign-off's skew was
# 0.33 ns against its 0.4 ns target. The branches above the target keep their time, so the skew
# grows by at most the share, and the insertion falls by as much.
set skew_share 0.05
set pads {}
if {[llength $branches]} {
  set target [expr {[tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 2 }]] - $skew_share}]
}
foreach branch $branches {
  lassign $branch input registers mean
  set inst [$input getInst]
  set probe [lindex $registers 0]
  set goal [expr {[late_rise $probe] + $target - $mean}]
  lappend pads {*}[pad_branch $block $input $probe $goal $delay_cells $tolerance]
  trim_branch $inst $probe $goal [trim_sizes $inst 8]
  puts [format "Clock balance: %-40s registers %5d, mean %.3f ns, now %.3f ns against %.3f ns" \
    [$inst getName] [llength $registers] $mean [mean_late_rise $registers] $target]
}

# MACRO CLOCK PINS
# A macro's buffer takes its clock from the ungated part of a tap tree, at the net whose arrival
# comes nearest below the middle of its pin flops' arrivals, and stands beside that net's
# driver; pads make up the rest.
proc best_candidate {name candidates own_delay goal tolerance} {
  set best ""
  set best_arrival -1
  foreach candidate $candidates {
    lassign $candidate net arrival
    if {$arrival + $own_delay <= $goal + $tolerance && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} { error "clock balance: no net of the tree within reach of $name is early enough for [format %.3f $goal] ns" }
  return $best
}

# With the builder's own tree the ungated nets below the root serve instead of the taps.
set roots [expr {[llength $taps] ? $taps : [get_nets -of_objects [get_ports [get_property [get_clocks clk] sources]]]}]
set candidates {}
foreach net $roots {
  foreach net [ungated_nets [sta::sta_to_db_net $net]] {
    if {[catch {net_driver $net} driver]} continue
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [late_rise $driver] [$box xMin] [$box yMin]]
  }
}

# The pocket macro's clock pin stands about 460 um above the trunk. Each clock pin has its own
# buffer, aimed at the middle of the arrivals at its own port's pin flops. A port that the RTL
# holds deselected (csb1 tied high, as in the accumulators) has no pin flops; its clock pin aims
# at the macro's.
set reach [expr {700 * [$block getDbUnitsPerMicron]}]
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $macro]
  foreach port {0 1} {
    set flops [pin_flops $macro $port]
    if {![llength $flops]} { set flops [pin_flops $macro] }
    if {![llength $flops]} { error "clock balance: no pin flops found at $name" }
    set arrivals [lmap flop $flops { clock_arrival $flop/CLK }]
    set goal [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    set clock_pin [[sta::sta_to_db_inst $macro] findITerm clk$port]
    set buffer [[net_driver [$clock_pin getNet]] getInst]
    set x [[$clock_pin getBBox] xMin]
    set y [[$clock_pin getBBox] yMin]

    # The buffer's own delay depends on where it stands, so the choice is made twice. A port 1
    # pin at a macro's far corner can have no net early enough within the reach; the reach then
    # grows by 300 um at a time.
    foreach pass {first second} {
      set own_delay [expr {[late_rise $clock_pin] - [late_rise [$buffer findITerm A]]}]
      set net ""
      for {set limit $reach} {$net eq ""} {incr limit [expr {300 * [$block getDbUnitsPerMicron]}]} {
        set near [lmap candidate $candidates {
          lassign $candidate net arrival net_x net_y
          if {abs($net_x - $x) + abs($net_y - $y) > $limit} continue
          set candidate
        }]
        set net ""
        if {[catch {best_candidate $name/clk$port $near $own_delay $goal $tolerance} net]} {
          if {[llength $near] == [llength $candidates]} { error $net }
          set net ""
        }
      }
      hang_macro $block $buffer $net
    }
    lappend pads $buffer {*}[pad_branch $block [$buffer findITerm A] $clock_pin $goal $delay_cells $tolerance]
    trim_branch $buffer $clock_pin $goal [trim_sizes $buffer 16]
    puts [format "Clock balance: %-24s clk%d %3d pin flops %.3f to %.3f ns, clock pin %.3f ns from %s" \
      $name $port [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [clock_arrival $name/clk$port] [[[$buffer findITerm A] getNet] getName]]
  }
}

# LEGALIZE
detailed_placement
foreach pad $pads {
  $pad setPlacementStatus FIRM
  lappend kept [$pad getName]
}
foreach name [lsort -unique $kept] {
  foreach object [list [$block findInst $name] [$block findNet $name]] {
    if {$object ne "NULL"} { $object setDoNotTouch 1 }
  }
}

# NET NAMES
# A net that has the name of an instance reads as that instance in a SPEF's name map, and the
# sign-off's extraction left such nets without parasitics, so each gets a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
