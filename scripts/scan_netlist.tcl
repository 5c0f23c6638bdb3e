# LAYOUT
foreach lef $::env(SCAN_LEFS) { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# CELL KINDS
proc buffering {master} {
  set name [$master getName]
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $name]} { return buffer }
  if {[regexp {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$} $name]} { return inverter }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# CLOCK ROOTS
# Walks back from a clock pin through buffers, inverters and clock gates to a port.
proc clock_root {net} {
  global root_of
  if {$net eq "NULL"} { return "unconnected" }
  set name [$net getName]
  if {[info exists root_of($name)]} { return $root_of($name) }
  set root "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$driver findITerm GCLK] ne "NULL"} {
      set root [clock_root [[$driver findITerm CLK] getNet]]
    } elseif {[buffering $master] ne ""} {
      set root [clock_root [[signal_input $driver] getNet]]
    } else {
      set root "logic of [$driver getName] ([$master getName])"
    }
  }
  set root_of($name) $root
  return $root
}

# SCAN SUCCESSORS
# Every scan data pin and scan_out port reached from a net through buffers and inverters, each
# with the number of inversions on the way.
proc successors {net parity} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $parity]
      continue
    }
    set kind [buffering [$inst getMaster]]
    if {$kind eq ""} continue
    set next [expr {$kind eq "inverter" ? !$parity : $parity}]
    lappend found {*}[successors [[signal_output $inst] getNet] $next]
  }
  return $found
}

# CHAIN TRACE
set out [open $::env(SCAN_CHAINS) w]
set chains {}
set on_chain [dict create]
set chain 0
while {[set start [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set order {}
  set parity 0
  set end ""
  set steps [successors [$start getNet] 0]
  while {1} {
    if {[llength $steps] != 1} {
      set names [lmap step $steps { expr {[lindex $step 0] eq "port" ? [lindex $step 1] : [[lindex $step 1] getName]} }]
      set from [expr {[llength $order] ? [[lindex $order end] getName] : "scan_in\[$chain\]"}]
      set listed [expr {[llength $names] ? ": [join $names {, }]" : ""}]
      puts $out "problem\t$chain\t[llength $steps] scan successors of $from$listed"
      break
    }
    lassign [lindex $steps 0] kind target parity
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      puts $out "problem\t$chain\t[$target getName] is reached twice"
      break
    }
    dict set on_chain [$target getName] $chain
    lappend order $target
    set steps [successors [[$target findITerm Q] getNet] $parity]
  }
  puts $out "chain\t$chain\t$end\t$parity"
  foreach inst $order {
    puts $out "flop\t[$inst getName]\t[clock_root [[$inst findITerm CLK] getNet]]"
  }
  lappend chains $order
  incr chain
}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    puts $out "unchained\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $out

# BROKEN COPY
# The scan data pins of a flop a third into chain 0 and one two thirds into chain 1 trade nets,
# which changes the length of both chains.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK)} {
  set first [lindex $chains 0 [expr {[llength [lindex $chains 0]] / 3}]]
  set second [lindex $chains 1 [expr {2 * [llength [lindex $chains 1]] / 3}]]
  set first_pin [$first findITerm SCD]
  set second_pin [$second findITerm SCD]
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
  puts "Scan: swapped the scan inputs of [$first getName] and [$second getName]"
}

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
