# SCAN RESTITCH
# The chains were stitched by location before the clock tree, so many of their hops join flops
# on different clock leaves, which hold repair then pads. Once the tree is built, each chain
# keeps its flops, ports and length and takes its flops leaf by leaf.
set block [ord::get_db_block]

proc restitch_repeater {inst} {
  regexp {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]
}

proc restitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc restitch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The next scan data pin or scan_out port below a net, through repeaters, with the repeaters
# on the way and the pin or port that hangs on the net itself.
proc restitch_next {start} {
  set found {}
  set nets [list [list $start {} ""]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net repeaters first
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $repeaters [expr {$first eq "" ? [list bterm $bterm] : $first}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set here [expr {$first eq "" ? [list iterm $iterm] : $first}]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $repeaters $here]
      } elseif {[restitch_repeater $inst]} {
        set output [[restitch_output $inst] getNet]
        if {$output ne "NULL"} { lappend nets [list $output [concat $repeaters [list $inst]] $here] }
      }
    }
  }
  if {[llength $found] != 1} { error "scan restitch: [llength $found] scan successors below [$start getName]" }
  lindex $found 0
}

proc restitch_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops {}
  set repeaters {}
  while {1} {
    lassign [restitch_next $net] kind target between exit
    lappend repeaters {*}$between
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} { error "scan restitch: chain $chain ends on [$target getName]" }
      return [list $flops $repeaters $exit]
    }
    if {[llength $flops] > 100000} { error "scan restitch: chain $chain does not end" }
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
}

proc restitch_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  list $x $y
}

proc restitch_leaf {inst} { [[$inst findITerm CLK] getNet] getName }

proc restitch_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
  return $loads
}

# Where a chain enters: the driver of the net at its first scan data pin. Where it leaves: the
# pin or port on the last flop's net on the way to scan_out.
proc restitch_entry {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [restitch_point $iterm] }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc restitch_exit {exit} {
  lassign $exit kind term
  if {$kind eq "iterm"} { return [restitch_point $term] }
  set box [$term getBBox]
  list [$box xMin] [$box yMin]
}

# Hops between leaves, and the Manhattan length from each scan source to the pin it feeds.
proc restitch_measure {block order entry exit} {
  set crossings 0
  set length 0
  set from $entry
  set previous ""
  foreach inst $order {
    lassign $from x y
    lassign [restitch_point [$inst findITerm SCD]] u v
    incr length [expr {abs($u - $x) + abs($v - $y)}]
    if {$previous ne "" && [restitch_leaf $previous] ne [restitch_leaf $inst]} { incr crossings }
    set from [restitch_point [$inst findITerm Q]]
    set previous $inst
  }
  lassign $from x y
  lassign $exit u v
  incr length [expr {abs($u - $x) + abs($v - $y)}]
  list $crossings [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# SYNCHRONIZERS
# A first stage takes its D, through repeaters, from a flop of the other clock, or from a tie
# cell behind an asynchronous reset.
proc restitch_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match *__conb_* [[$driver getMaster] getName]]} { return [expr {[$inst findITerm RESET_B] ne "NULL"}] }
    if {[dict exists $domain $driver]} { return [expr {[dict get $domain $driver] ne [dict get $domain $inst]}] }
    if {![restitch_repeater $driver]} { return 0 }
    set net [[restitch_input $driver] getNet]
  }
  return 0
}

# CHAINS
set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] { dict set domain [sta::sta_to_db_inst $cell] $clock }
}
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [restitch_trace $block $chain] flops repeaters exit
  if {![llength $flops]} { error "scan restitch: chain $chain is empty" }
  set clocks [lsort -unique [lmap inst $flops { expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"} }]]
  if {[llength $clocks] != 1 || $clocks eq "none"} { error "scan restitch: chain $chain runs on [join $clocks {, }]" }
  lappend chains [list $flops $repeaters $exit $clocks]
}
if {![llength $chains]} { error "scan restitch: no scan_in port" }

# ORDER
proc restitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc restitch_centre {inst} {
  lassign [restitch_point [$inst findITerm SCD]] x y
  lassign [restitch_point [$inst findITerm Q]] u v
  list [expr {($x + $u) / 2}] [expr {($y + $v) / 2}]
}

# Reverses sections of a path from start through the points to end while that shortens it,
# and gives the new order of the points as indices.
proc restitch_untangle {points start end} {
  set path [concat [list $start] $points [list $end]]
  set order {}
  for {set i 0} {$i < [llength $points]} {incr i} { lappend order $i }
  set count [llength $points]
  set shorter 1
  while {$shorter} {
    set shorter 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $path [expr {$i - 1}]]
        set b [lindex $path $i]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[restitch_distance $a $c] + [restitch_distance $b $d] < [restitch_distance $a $b] + [restitch_distance $c $d]} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set shorter 1
        }
      }
    }
  }
  return $order
}

# The flops of one leaf in a chain, split where they lie further apart than the given distance.
proc restitch_visits {members split} {
  if {$split <= 0} { return [list $members] }
  set count [llength $members]
  set group {}
  for {set i 0} {$i < $count} {incr i} { lappend group $i }
  set points [lmap inst $members { restitch_centre $inst }]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[restitch_distance [lindex $points $i] [lindex $points $j]] > $split} continue
      set from [lindex $group $j]
      set to [lindex $group $i]
      if {$from == $to} continue
      set group [lmap owner $group { expr {$owner == $from ? $to : $owner} }]
    }
  }
  set visits [dict create]
  for {set i 0} {$i < $count} {incr i} { dict lappend visits [lindex $group $i] [lindex $members $i] }
  dict values $visits
}

# Leaves are visited in the order in which the old chain first passed them, by the median
# position of their flops, then untangled; within a visit the flops go by nearest neighbour,
# then untangled between the way in and the next visit.
proc restitch_order {flops entry exit split} {
  set members [dict create]
  set position [dict create]
  set index 0
  foreach inst $flops {
    dict lappend members [restitch_leaf $inst] $inst
    dict set position $inst $index
    incr index
  }
  set visits {}
  dict for {leaf insts} $members {
    foreach visit [restitch_visits $insts $split] {
      set indices [lsort -integer [lmap inst $visit { dict get $position $inst }]]
      lappend visits [list [lindex $indices [expr {[llength $indices] / 2}]] $visit]
    }
  }
  set visits [lmap pair [lsort -integer -index 0 $visits] { lindex $pair 1 }]

  set centres {}
  foreach visit $visits {
    set xs [lmap inst $visit { lindex [restitch_centre $inst] 0 }]
    set ys [lmap inst $visit { lindex [restitch_centre $inst] 1 }]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set turned [restitch_untangle $centres $entry $exit]
  set visits [lmap i $turned { lindex $visits $i }]
  set centres [lmap i $turned { lindex $centres $i }]

  set order {}
  set from $entry
  for {set v 0} {$v < [llength $visits]} {incr v} {
    set left [lindex $visits $v]
    set path {}
    set here $from
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        set distance [restitch_distance $here [restitch_point [[lindex $left $i] findITerm SCD]]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend path [lindex $left $best]
      set here [restitch_point [[lindex $left $best] findITerm Q]]
      set left [lreplace $left $best $best]
    }
    set next [expr {$v + 1 < [llength $visits] ? [lindex $centres [expr {$v + 1}]] : $exit}]
    set turned [restitch_untangle [lmap inst $path { restitch_centre $inst }] $from $next]
    set path [lmap i $turned { lindex $path $i }]
    lappend order {*}$path
    set from [restitch_point [[lindex $path end] findITerm Q]]
  }
  return $order
}

# STITCHING
# A leaf can be split into visits where its flops lie further apart than SCAN_LEAF_SPLIT_UM.
set split 0
if {[info exists ::env(SCAN_LEAF_SPLIT_UM)]} {
  set split [expr {round($::env(SCAN_LEAF_SPLIT_UM) * [$block getDbUnitsPerMicron])}]
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set before_crossings 0
set after_crossings 0
set before_length 0.0
set after_length 0.0
set removed 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] flops repeaters exit clock
  set entry_net [[[lindex $flops 0] findITerm SCD] getNet]
  set entry [restitch_entry $entry_net]
  lassign [restitch_measure $block $flops $entry [restitch_exit $exit]] crossings length
  incr before_crossings $crossings
  set before_length [expr {$before_length + $length}]

  set order [restitch_order $flops $entry [restitch_exit $exit] $split]

  # a chain that would end on a first stage ends on the last flop that is none
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [restitch_first_stage [lindex $order $end] $domain]} { incr end -1 }
  if {$end < [llength $order] - 1} {
    puts "Scan restitch: chain $chain would end on the first stage [[lindex $order end] getName], and ends on [[lindex $order $end] getName]"
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }
  if {[restitch_first_stage [lindex $order end] $domain]} { error "scan restitch: chain $chain has only first stages" }

  # the scan data pins and the chain's exit are moved onto the new drivers' nets
  foreach inst $order { [$inst findITerm SCD] disconnect }
  set previous $entry_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }
  # The chain leaves at the repeater that drives scan_out alone, or at the port itself. A pin
  # nearer the old last flop can be a repeater that also drives logic, which must stay on it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_driver [restitch_driver [$port getNet]]
  if {$port_driver ne "NULL" && [restitch_repeater [$port_driver getInst]]
      && [restitch_loads [$port getNet]] == 1} {
    set exit_term [restitch_input [$port_driver getInst]]
    $exit_term disconnect
    $exit_term connect $previous
    [$exit_term getInst] setLocation {*}[[lindex $order end] getLocation]
    [$exit_term getInst] setPlacementStatus PLACED
  } else {
    $port disconnect
    $port connect $previous
  }

  # repeaters of the old hops that now drive nothing are taken out
  foreach inst [lreverse $repeaters] {
    set net [[restitch_output $inst] getNet]
    if {$net ne "NULL" && [restitch_loads $net]} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }

  # a scan_in port that meets its first flop directly gets a buffer, as every port has one
  if {[llength [$entry_net getBTerms]]} {
    set first [lindex $order 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $entry_net
    [$buffer findITerm X] connect $buffered
    [$first findITerm SCD] disconnect
    [$first findITerm SCD] connect $buffered
  }

  lassign [restitch_trace $block $chain] traced repeaters exit
  if {$traced ne $order} { error "scan restitch: chain $chain does not trace in its new order" }
  lassign [restitch_measure $block $order $entry [restitch_exit $exit]] crossings length
  incr after_crossings $crossings
  set after_length [expr {$after_length + $length}]

  puts [format "Scan restitch: chain %d on %s, %d flops, hops between leaves %d, scan wire %.0f um" \
    $chain $clock [llength $order] $crossings $length]
  puts $report "chain $chain $clock [llength $order]"
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report
puts [format "Scan restitch: hops between leaves %d before, %d after; scan wire %.0f um before, %.0f um after; %d repeaters taken out" \
  $before_crossings $after_crossings $before_length $after_length $removed]
