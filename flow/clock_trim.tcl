# CLOCK TRIM ON EXTRACTED WIRES
# The balance after the tree brings every branch to one mean arrival on estimated wires. Once
# routed, the window-slot branches behind the west gate feed gain about 0.49 ns at the slow
# corner and the free branch of tap 2 about 0.22 ns (run 24: estimates against the sign-off's
# extraction of trial S7), because the arm that feeds them drives 1,340 um of routed wire with
# a slew of 0.56 ns against 0.42 estimated. The sign-off's skew of the registers on clk then
# read 0.444 ns against its 0.4 ns target (specification, Clock).
#
# This step runs on the routed database with its extracted parasitics loaded, so that every
# cell that it resizes keeps the wires that it is timed with. It changes only the sizes of the
# clock cells below the trunk (delay pads, clock gates and the builder's buffers), one at a
# time: the cell that narrows the spread of the register arrivals most, among those on the clock
# path of the latest register (a larger size) and of the earliest one (a smaller or slower
# one). It stops when the spread is within the aim, or when no change narrows it. The resized
# cells are then legalized and their nets routed again by the caller.

proc trim_registers {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} { lappend pins $iterm }
  }
  if {![llength $pins]} { error "clock trim: no register clock pins on clk" }
  return $pins
}

proc trim_spread {registers} {
  set low 1e9
  set high -1e9
  set slew 0.0
  foreach iterm $registers {
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { error "clock trim: [[$iterm getInst] getName] has no clock arrival" }
    if {$arrival < $low} { set low $arrival; set early $iterm }
    if {$arrival > $high} { set high $arrival; set late $iterm }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list [expr {$high - $low}] $early $late $low $high $slew
}

# The clock cells from a register's clock pin up to the trunk, nearest first. The trunk (the
# root, the arms and the gate feeds) serves many branches and is left as it is, and so is any
# cell that also clocks a macro.
proc trim_path {iterm} {
  set cells {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || [regexp {^clk_(root|arm_|gfeed_)} [$driver getName]]} break
    if {![trim_clocks_macro $driver]} { lappend cells $driver }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
      }
    }
    if {$iterm eq ""} break
  }
  return $cells
}

proc trim_clocks_macro {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen 0
  while {[llength $nets] && [incr seen] < 2000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[[$sink getMaster] getType] eq "BLOCK"} { return 1 }
      if {[regexp {__(clkbuf|clkdlybuf|buf|inv|clkinv|sdlclkp|dlclkp)} [[$sink getMaster] getName]]} {
        foreach out [$sink getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return 0
}

# The other sizes of a cell's family; a delay pad may also become any other clock delay cell or
# a small clock buffer.
proc trim_masters {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_pad* [$inst getName]]} {
    set family {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1 clkbuf_2 clkbuf_4}
    set masters [lmap cell $family { expr {"sky130_fd_sc_hd__$cell"} }]
  } else {
    regsub {_[0-9]+$} $name {} family
    set masters [lmap cell [get_lib_cells ${family}_*] { get_name $cell }]
    # A tap buffer keeps a size of 8 or more (clock balance).
    if {[string match clk_tap_* [$inst getName]]} {
      set masters [lmap master $masters { if {[regsub {.*_} $master {}] < 8} continue; set master }]
    }
  }
  lmap master $masters {
    if {$master eq $name || [[ord::get_db] findMaster $master] eq "NULL"} continue
    set master
  }
}

# The slew at the pins that a cell drives.
proc trim_output_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $sink] slew_max])}]
    }
  }
  return $slew
}

proc clock_trim {aim pin_slew net_slew rounds} {
  set db [ord::get_db]
  set registers [trim_registers]
  lassign [trim_spread $registers] spread early late low high slew
  set slew_cap [expr {max($slew, $pin_slew)}]
  puts [format "Clock trim: %d registers, %.3f to %.3f ns, spread %.3f ns against %.3f, clock pin slew %.3f ns" \
    [llength $registers] $low $high $spread $aim $slew]
  set resized {}
  for {set round 1} {$round <= $rounds && $spread > $aim} {incr round} {
    set best ""
    set best_spread $spread
    foreach inst [lsort -unique [concat [trim_path $late] [trim_path $early]]] {
      # The trunk's taps and pads are kept from repair by dont_touch, which also bars a resize
      # here; the mark is lifted for the trial and set again.
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set kept [[$inst getMaster] getName]
      set net_cap [expr {max([trim_output_slew $inst], $net_slew)}]
      foreach master [trim_masters $inst] {
        $inst swapMaster [$db findMaster $master]
        lassign [trim_spread $registers] try - - - - try_slew
        if {$try < $best_spread - 0.002 && $try_slew <= $slew_cap && [trim_output_slew $inst] <= $net_cap} {
          set best [list $inst $master]
          set best_spread $try
        }
      }
      $inst swapMaster [$db findMaster $kept]
      $inst setDoNotTouch $touch
    }
    if {$best eq ""} {
      puts "Clock trim: no single resize narrows the spread further"
      break
    }
    lassign $best inst master
    puts [format "Clock trim: %s %s to %s, spread %.3f ns" [$inst getName] [[$inst getMaster] getName] $master $best_spread]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch $touch
    lappend resized $inst
    lassign [trim_spread $registers] spread early late low high slew
  }
  puts [format "Clock trim: %d cells resized, %.3f to %.3f ns, spread %.3f ns, clock pin slew %.3f ns" \
    [llength [lsort -unique $resized]] $low $high $spread $slew]
  return [lsort -unique $resized]
}
