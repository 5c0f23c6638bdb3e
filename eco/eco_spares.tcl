# LIBRARIES AND BASE DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The sign-off's extraction read two ECO pins at 0.756 ns where this session's read them under
# the 0.75 ns limit (run 15). A metal-only change can resize nothing, so the patch is judged
# against 5% less and the script stops where it misses.
set slew_aim 0.71
set setup_kept 0.30
# Where the base itself reads under the kept margin on this extraction (about 0.12 ns under the
# sign-off's), the ECO may not make the worst setup slack worse than the base's. Rerouting the
# touched nets changes the coupling of their neighbours, and on trial E7 a base path beside
# them (the ingress weight multiplier, no ECO pin on it) read 0.001 ns less; 0.005 ns of that
# is allowed.
set setup_noise 0.005
set_max_transition $slew_aim [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} { expr {$value / double($::dbu)} }

# Every cell of the base, fill too, to show at the end that none was added, removed, resized
# or moved
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# BASE TIMING
define_process_corner -ext_model_index 0 slow
proc extract_corners {name} {
  foreach {corner rules} [list slow $::env(RC_RULES).max.calibre fast $::env(RC_RULES).min.calibre] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DIR)/${name}_$corner.spef
  }
  foreach corner {slow fast} { read_spef -corner $corner $::env(OUT_DIR)/${name}_$corner.spef }
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO: %s has %d slew and load violations, setup WNS %.3f ns, hold WNS %.3f ns" $name $faults $setup $hold]
  list $faults $setup $hold
}
set base_timing [extract_corners base]
file delete $::env(OUT_DIR)/base_slow.spef $::env(OUT_DIR)/base_fast.spef

global_route -start_incremental

# FREE SPARES
# A spare is free while every input but clock, scan enable and scan data sits on its own
# group's tie nets. Spares go by function, whatever their drive.
proc family {master} {
  regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $master {}] {}
}

proc tie_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE SCD DIODE}} continue
    lappend pins $iterm
  }
  return $pins
}

proc spare_free {inst} {
  set diode [$inst findITerm DIODE]
  if {$diode ne "NULL" && [$diode getNet] ne "NULL"} { return 0 }
  foreach iterm [tie_pins $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_.*_(low|high)$} [$net getName]]} { return 0 }
  }
  return 1
}

set free [dict create]
set tie_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set kind [family [[$inst getMaster] getName]]
  if {$kind eq "conb"} {
    incr tie_cells
    continue
  }
  if {[spare_free $inst]} { dict lappend free $kind $inst }
}
if {![dict size $free]} { error "eco: the base has no free spare cells" }
puts "ECO: free spares [join [lmap {kind cells} $free { format %s=%d $kind [llength $cells] }] { }], $tie_cells tie cells"

# A full group's spare is taken before a nearer grid or buffer group's, unless that one is
# nearer by more than a gate's reach, so that the patch's gates stand together with the
# groups' long-wire buffers beside them.
proc take_spare {kind point {groups ""}} {
  if {![dict exists $::free $kind]} { error "eco: no free spare $kind" }
  set best ""
  set full ""
  foreach inst [dict get $::free $kind] {
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $inst] }
    if {$groups ne "" && [regexp "^spare_($groups)_\\d+\$" [$inst getName]]
        && ($full eq "" || $d < [lindex $full 0])} { set full [list $d $inst] }
  }
  if {$full ne "" && [lindex $full 0] - [lindex $best 0] <= $::gate_reach} { set best $full }
  if {$best eq ""} { error "eco: no free spare $kind left" }
  set inst [lindex $best 1]
  set rest [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  dict set ::free $kind $rest
  release $inst
  return $inst
}

# A spare and its tie nets are dont_touch in the base, which bars rewiring them too.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
  }
}

# PATCH
# What the ECO netlist changes, as found against the base: its registers and gates, their
# wiring to base nets, and the base pins that take the new logic.
source $::env(ECO_PATCH)
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc base_net {reference} {
  lassign $reference kind name pin family
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name in the base" }
    # an input that the base leaves unread (chan_user[1]) may have no net: a net is wiring only
    if {[$bterm getNet] eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $bterm connect $net
    }
    return [$bterm getNet]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the base" }
  set master [[$inst getMaster] getName]
  if {![string match ${family}_* $master] && ![string match [regsub {__} $family {__s}]_* $master]} {
    error "eco: $name is $master in the base, not $family"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $name/$pin drives no net in the base" }
  return $net
}

proc base_point {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  error "eco: net [$net getName] has no driver"
}

# The items to map: the ECO's registers as the scan twins of their kind, and its gates.
set items [dict create]
foreach register $eco_registers {
  lassign $register name kind
  dict set items $name [list s[family $kind]]
}
foreach cell $eco_cells {
  lassign $cell name kind
  dict set items $name [list [family $kind]]
}

# Each item's pins, from the patch: a base net, or a new net that another item drives.
set item_pins [dict create]
foreach connection $eco_connections {
  lassign $connection name pin reference
  dict lappend item_pins $name [list $pin $reference]
}
set endpoint_loads [dict create]
set base_endpoints {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {[dict exists $items $name]} {
    dict lappend item_pins $name [list $pin $reference]
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the base" }
  if {[lindex $reference 0] ne "new"} { error "eco: base pin $name/$pin takes a base net" }
  dict lappend endpoint_loads [lindex $reference 1] [centre $inst]
  lappend base_endpoints $endpoint
}

# PLACES
# Each item is pulled to the mean of what it connects: base drivers and ports (nets of more
# than 30 pins, resets and enables, do not pull), base pins that its output takes over, and
# the other items. Items are mapped one at a time, the most anchored first, each to the nearest
# free spare of its kind, and the others are pulled again.
set new_drivers [dict create]
dict for {name pins} $item_pins {
  if {![dict exists $items $name]} continue
  foreach entry $pins {
    lassign $entry pin reference
    if {[lindex $reference 0] ne "new"} continue
    set master [$db findMaster sky130_fd_sc_hd__[lindex [dict get $items $name] 0]_1]
    if {$master eq "NULL"} { error "eco: no cell of kind [lindex [dict get $items $name] 0]" }
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} { dict set new_drivers [lindex $reference 1] $name }
  }
}

proc item_points {name positions} {
  set points {}
  foreach entry [dict get $::item_pins $name] {
    lassign $entry pin reference
    if {$pin in {RESET_B SET_B}} continue
    if {[lindex $reference 0] eq "base"} {
      set net [base_net [lindex $reference 1]]
      if {[$net getITermCount] <= 30} { lappend points {*}[lrepeat $::base_weight [base_point $net]] }
      continue
    }
    set net [lindex $reference 1]
    if {[dict exists $::endpoint_loads $net]} { lappend points {*}[dict get $::endpoint_loads $net] }
    foreach other [dict keys $::item_pins] {
      if {$other eq $name || ![dict exists $positions $other]} continue
      foreach entry [dict get $::item_pins $other] {
        if {[lindex $entry 1] eq $reference} { lappend points [dict get $positions $other] }
      }
    }
  }
  return $points
}

proc mean {points} {
  list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
       [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
}

# A base net pulls three times as hard as a new one: a new net's wire can be carried by spare
# buffers, while a base net's driver must take whatever wire the patch adds to it.
set base_weight 3
set positions [dict create]
set all_points {}
foreach name [dict keys $items] {
  foreach entry [dict get $item_pins $name] {
    if {[lindex $entry 1 0] eq "base"} { lappend all_points [base_point [base_net [lindex $entry 1 1]]] }
  }
}
set start [mean $all_points]
foreach name [dict keys $items] { dict set positions $name $start }

proc settle {positions fixed} {
  for {set round 0} {$round < 20} {incr round} {
    foreach name [dict keys $positions] {
      if {[dict exists $fixed $name]} continue
      set points [item_points $name $positions]
      if {[llength $points]} { dict set positions $name [mean $points] }
    }
  }
  return $positions
}

set full_groups [join $::env(ECO_FULL_GROUPS) |]
set gate_reach [expr {$::env(ECO_REACH_GATE) * $dbu}]
set mapped [dict create]
while {[dict size $mapped] < [dict size $items]} {
  set positions [settle $positions $mapped]
  set best ""
  foreach name [dict keys $items] {
    if {[dict exists $mapped $name]} continue
    set anchors 0
    foreach entry [dict get $item_pins $name] {
      if {[lindex $entry 1 0] eq "base" || [dict exists $mapped [lindex $entry 1 1]]} { incr anchors }
    }
    if {$best eq "" || $anchors > [lindex $best 0]} { set best [list $anchors $name] }
  }
  set name [lindex $best 1]
  set spare [take_spare [lindex [dict get $items $name] 0] [dict get $positions $name] $full_groups]
  dict set mapped $name $spare
  puts [format "ECO: %s (%s) on %s, %.1f um from where its pins pull it" $name [lindex [dict get $items $name] 0] \
    [$spare getName] [microns [distance [centre $spare] [dict get $positions $name]]]]
  dict set positions $name [centre $spare]
}

# CONNECTIONS
# The new nets come first. A register's output net is the spare flop's own, which already
# carries its scan hop. Then every input leaves its tie net for the net of the patch.
set created_nets [dict create]
proc new_net {name} {
  if {[dict exists $::created_nets $name]} { return [dict get $::created_nets $name] }
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name already stands in the base" }
  set net [odb::dbNet_create $::block $name]
  dict set ::created_nets $name $net
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

dict for {net name} $new_drivers {
  set spare [dict get $mapped $name]
  foreach entry [dict get $item_pins $name] {
    lassign $entry pin reference
    if {$reference ne [list new $net]} continue
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set created_nets $net [$iterm getNet]
      touch [$iterm getNet]
    } else {
      $iterm connect [new_net $net]
      touch [new_net $net]
    }
  }
}
dict for {name pins} $item_pins {
  foreach entry $pins {
    lassign $entry pin reference
    if {[dict exists $mapped $name]} {
      set inst [dict get $mapped $name]
      if {[lindex $reference 0] eq "new" && [dict get $new_drivers [lindex $reference 1]] eq $name} continue
    } else {
      set inst [$block findInst $name]
    }
    set net [expr {[lindex $reference 0] eq "new" ? [new_net [lindex $reference 1]] : [base_net [lindex $reference 1]]}]
    attach $inst $pin $net
  }
}
set released {}
foreach endpoint $base_endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  set old [[$inst findITerm $pin] getNet]
  attach $inst $pin [new_net [lindex $reference 1]]
  if {$old ne "NULL"} { lappend released $old }
}

# Every input of a used spare must now be off its tie nets.
dict for {name spare} $mapped {
  foreach iterm [tie_pins $spare] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {^spare_.*_(low|high)$} [$net getName]]} {
      error "eco: [$spare getName]/[[$iterm getMTerm] getName] is left tied for $name"
    }
  }
}

# A base gate whose output the patch no longer reads stays where it is: a metal-only change
# removes nothing, and its net keeps its driver.
foreach net $released {
  set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]}]
  if {!$loads} { puts "ECO: [$net getName] has no load left; its driver stays" }
}
puts "ECO: [dict size $mapped] spares take the patch, [llength $base_endpoints] base pins rewired"

# NEAREST EQUIVALENT NETS
# A base net may reach its loads through a tree of buffers (resets, enables, wide fan-out). A
# spare's input takes the net of that tree whose nearest pin is closest to it.
proc net_distance {net point self} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $self || [physical $inst]} continue
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 5000} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]
          || [string match spare_* [$inst getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![llength [[$out getNet] getBTerms]]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

set moved_pins 0
dict for {name spare} $mapped {
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $created_nets [$net getName]] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
    set point [centre $spare]
    set best $net
    set best_distance [net_distance $net $point $spare]
    foreach other [lrange [buffer_tree $net] 1 end] {
      set d [net_distance $other $point $spare]
      if {$d ne "" && ($best_distance eq "" || $d < $best_distance)} {
        set best $other
        set best_distance $d
      }
    }
    if {$best ne $net} {
      attach $spare [[$iterm getMTerm] getName] $best
      incr moved_pins
    }
  }
}
puts "ECO: $moved_pins spare pins moved to a nearer net of their buffer tree"

# SPARE BUFFERS
# A new load further from its net's nearest other pin than the driver can carry takes a chain
# of spare buffers, each within its reach of the next (specification, Spare cells). A gate's
# reach is that of a buf_2.
set reach [dict create buf_8 [expr {$::env(ECO_REACH_BUF_8) * $dbu}] buf_4 [expr {$::env(ECO_REACH_BUF_4) * $dbu}]]
set gate_reach [expr {$::env(ECO_REACH_GATE) * $dbu}]
set spare_buffers {}
set hops 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Of the free spare buffers within reach of the driving point, the one nearest the loads, so
# that each hop makes the most way.
proc nearest_buffer {points limit target} {
  set best ""
  foreach kind {buf_8 buf_4} {
    set family [family sky130_fd_sc_hd__$kind]
    if {![dict exists $::free $family]} continue
    foreach inst [dict get $::free $family] {
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} continue
      set d [tcl::mathfunc::min {*}[lmap point $points { distance [centre $inst] $point }]]
      set left [distance [centre $inst] $target]
      if {$d <= $limit && ($best eq "" || $left < [lindex $best 3])} { set best [list $d $inst $kind $left] }
    }
  }
  return $best
}

# Loads further than the driver's reach from every point where they can join the net ('from')
# take a spare buffer within reach of one of those points, the one nearest the loads.
proc buffer_loads {net loads from limit {first 1}} {
  set far {}
  foreach iterm $loads {
    set point [centre [$iterm getInst]]
    if {[tcl::mathfunc::min {*}[lmap source $from { distance $source $point }]] > $limit} { lappend far $iterm }
  }
  if {![llength $far]} return
  set target [mean [lmap iterm $far { centre [$iterm getInst] }]]
  if {[incr ::hops] > 20} { error "eco: more than 20 spare buffers on [$net getName]" }
  set found [nearest_buffer $from $limit $target]
  if {$found eq ""} {
    # the driver takes the wire; the judgement below decides whether it can
    puts [format "ECO: no free spare buffer within %.0f um of %s, %d pins left to the driver" \
      [microns $limit] [$net getName] [llength $far]]
    return
  }
  lassign $found d buffer kind left
  # a first buffer beside a weak driver always helps; a later one must gain way
  if {!$first && $left >= [tcl::mathfunc::min {*}[lmap source $from { distance $source $target }]]} {
    puts [format "ECO: no spare buffer nearer the loads of %s within %.0f um, %d pins left to the driver" \
      [$net getName] [microns $limit] [llength $far]]
    return
  }
  set family [family [[$buffer getMaster] getName]]
  dict set ::free $family [lsearch -all -inline -not -exact [dict get $::free $family] $buffer]
  release $buffer
  set output [new_net "[$net getName]_spare_[llength $::spare_buffers]"]
  lappend ::spare_buffers $buffer
  attach $buffer A $net
  [$buffer findITerm X] connect $output
  foreach iterm $far { attach [$iterm getInst] [[$iterm getMTerm] getName] $output }
  puts [format "ECO: %s drives %d pins of %s from %.0f um away, up to %.0f um further" [$buffer getName] \
    [llength $far] [$net getName] [microns $d] [microns [tcl::mathfunc::max {*}[lmap iterm $far { distance [centre [$iterm getInst]] [centre $buffer] }]]]]
  buffer_loads $output $far [list [centre $buffer]] [dict get $::reach $kind] 0
}

set new_pins [dict create]
dict for {name spare} $mapped {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
      dict lappend new_pins [[$iterm getNet] getName] $iterm
    }
  }
}
foreach endpoint $base_endpoints {
  lassign $endpoint name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  dict lappend new_pins [[$iterm getNet] getName] $iterm
}
dict for {name loads} $new_pins {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {[string match spare_*_low $name] || [string match spare_*_high $name]} continue
  if {$driver eq "" && ![llength [$net getBTerms]]} { error "eco: net $name has no driver" }
  # a new net is carried from its driver, a base net from any of its old pins
  if {[dict exists $created_nets $name]} {
    buffer_loads $net $loads [list [centre $driver]] $gate_reach
    continue
  }
  set points [lmap bterm [$net getBTerms] { base_point $net }]
  foreach other [$net getITerms] {
    if {[lsearch -exact $loads $other] < 0 && ![physical [$other getInst]]} { lappend points [centre [$other getInst]] }
  }
  foreach iterm $loads { buffer_loads $net [list $iterm] $points $gate_reach }
}
puts "ECO: [llength $spare_buffers] spare buffers on long wires"

# SCAN CHAINS
# The spare flops are links of the chains already, so the chains must trace as in the base.
set repeaters {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
proc next_hops {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp $::repeaters [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_hops [$out getNet]] }
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set hops [next_hops $net]
    if {[llength $hops] != 1} { error "eco: chain $chain has [llength $hops] successors after [llength $flops] flops" }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} { error "eco: chain $chain ends on [$target getName]" }
      return $flops
    }
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
}

set record [open $reports/scan_chains.txt w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set order [trace_chain $chain]
  set clock [expr {[string match *ring* [[[[lindex $order 0] findITerm CLK] getNet] getName]] ? "ring_clk" : "clk"}]
  puts $record "chain $chain $clock [llength $order]"
  foreach inst $order { puts $record "  [$inst getName]" }
}
close $record

# ESTIMATE
# Slew and load on the global routes of the changed nets, before any detailed routing.
set nets 0
dict for {name _} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr nets
}
puts "ECO: $nets nets routed again"
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
puts [format "ECO: global routes: %d slew and load violations at %.2f ns, setup WNS %.3f ns" \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $slew_aim [worst_slack -max]]

# DETAILED ROUTE
# The router's own antenna cure adds cells, so the tool's setting that keeps it off comes with
# the tool's make include (ECO_ROUTE_ARGS).
set ::all_args [list -output_drc $reports/5_route_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
detailed_route {*}$::all_args
uplevel #0 [list source [file join [file dirname [info script]] .. flow route_repair.tcl]]

# ANTENNAS
# No diode can be added, and the router's own repair adds them, so a net over its ratio takes
# a spare diode of the base, the nearest free one to the pin that breaks the rule.
proc antenna_pins {} {
  check_antennas -report_file $::reports/eco_antennas.rpt
  set pins {}
  set found [open $::reports/eco_antennas.rpt]
  set net ""
  set pin ""
  foreach line [split [read $found] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} { lappend pins [list $net $pin] }
  }
  close $found
  lsort -unique $pins
}

set diodes {}
for {set round 1} {[llength [set violations [antenna_pins]]]} {incr round} {
  if {$round > 3} { error "eco: antenna violations after three rounds: $violations" }
  foreach violation $violations {
    lassign $violation name pin
    set net [$block findNet $name]
    if {![dict exists $touched_nets $name]} { puts "ECO: antenna violation on untouched net $name" }
    set inst [$block findInst [lindex [split $pin /] 0]]
    set point [expr {$inst ne "NULL" ? [centre $inst] : [base_point $net]}]
    set diode [take_spare diode $point]
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts [format "ECO: antenna round %d, %s on %s takes %s, %.0f um away" $round $pin $name [$diode getName] \
      [microns [distance [centre $diode] $point]]]
  }
  detailed_route {*}$::all_args
  uplevel #0 [list source [file join [file dirname [info script]] .. flow route_repair.tcl]]
}
global_connect

# SPARES USED
# Each spare with the distance to the mean of the other cells on its signal nets.
set used [open $reports/eco_spares.txt w]
puts $used [format "%-28s %-10s %-36s %8s" spare kind serves um]
set served [dict create]
dict for {name spare} $mapped { dict set served $spare $name }
foreach buffer $spare_buffers { dict set served $buffer "long wire" }
foreach diode $diodes { dict set served $diode "antenna" }
dict for {spare what} $served {
  set points {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare && ![physical [$other getInst]]} { lappend points [centre [$other getInst]] }
    }
  }
  set d [expr {[llength $points] ? [microns [distance [centre $spare] [mean $points]]] : 0.0}]
  puts $used [format "%-28s %-10s %-36s %8.1f" [$spare getName] [family [[$spare getMaster] getName]] $what $d]
}
close $used
puts "ECO: spares used: [dict size $mapped] for the patch, [llength $spare_buffers] buffers, [llength $diodes] diodes"

# COUNTS
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  lassign [$inst getLocation] u v
  if {$u != $x || $v != $y || [$inst getOrient] ne $orient} { lappend moved $name }
}
set gone [lmap name [dict keys $base_cells] { expr {[dict exists $present $name] ? [continue] : $name} }]
puts "ECO: cells added [llength $added], removed [llength $gone], resized [llength $resized], moved [llength $moved]"

# OUTPUTS
set out $::env(OUT_DIR)
write_db $out/6_final.odb
write_def $out/6_final.def
write_sdc $out/6_final.sdc
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} { lappend physical_masters [$master getName] }
  }
}
write_verilog -remove_cells $physical_masters $out/6_final.v

# JUDGEMENT
# On this session's own extraction, at the slew aim and the kept setup margin; hold no worse
# than zero. Failing pins and paths are listed, and nothing is repaired.
if {[llength $added] || [llength $gone] || [llength $resized] || [llength $moved]} {
  error "eco: the base's cells changed: added $added removed $gone resized $resized moved $moved"
}
lassign [extract_corners 6_final] faults setup hold
set failed {}
if {$faults} {
  report_check_types -max_slew -max_capacitance -violators
  lappend failed "$faults slew and load violations at $slew_aim ns"
}
lassign $base_timing base_faults base_setup base_hold
if {$setup < min($setup_kept, $base_setup - $setup_noise)} {
  report_checks -path_delay max -group_path_count 5
  lappend failed [format "setup %.3f ns under %.2f (base %.3f)" $setup $setup_kept $base_setup]
}
if {$hold < min(0.0, $base_hold)} {
  report_checks -path_delay min -group_path_count 5
  lappend failed [format "hold %.3f ns" $hold]
}
report_checks -path_delay max -through [lindex [dict values $created_nets] 0] -format full_clock_expanded
if {[llength $failed]} { error "eco: [join $failed {, }]" }
puts "ECO: metal-only patch meets the slew aim, setup and hold on its own extraction"
