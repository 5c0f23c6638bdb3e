proc inverted {iterm} {
  set count 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getBTerms] ne ""} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set kind [[$inst getMaster] getName]
    if {[regexp {__(clkinv|inv|bufinv)} $kind]} { incr count }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
  expr {$count % 2}
}

# Arrivals count from the edge that each pin acts on: the read data is taken on the falling
# edge, behind an inverter of the tree.
proc clock_arrival {pin} {
  set period [get_property [get_clocks clk] period]
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {[inverted [[ord::get_db_block] findITerm $pin]]} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  expr {fmod($arrival, $period)}
}

# Follows a net through repeaters to the flops at its far ends, upstream for a macro input and
# downstream for a macro output.
proc repeater {inst} { regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dly|clkdly)} [[$inst getMaster] getName] }

proc is_flop {inst} { expr {[$inst findITerm CLK] ne "NULL"} }

proc net_flops {net upstream} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$upstream != [$iterm isOutputSignal]} continue
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      if {[is_flop $inst]} {
        lappend flops [$inst getName]
      } elseif {[repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $upstream || [$other getSigType] ne "SIGNAL"} continue
          if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return $flops
}

# With a port number (0 or 1), only the pins of that port count: the SRAMs name every pin with
# its port's number after the pin's own name (addr0, dout1).
proc pin_flops {macro {port ""}} {
  set flops {}
  set inst [sta::sta_to_db_inst $macro]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match clk* $pin]} continue
    if {$port ne "" && (![regexp {^[a-z_]+([0-9])} $pin -> number] || $number ne $port)} continue
    lappend flops {*}[net_flops [$iterm getNet] [expr {![$iterm isOutputSignal]}]]
  }
  lsort -unique $flops
}
