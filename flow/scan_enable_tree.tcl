# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Left to repair it got a buffer for about every
# eleven sinks, so it is built here as a tree of strong buffers, each over the sinks nearest to
# it, before the electrical repair runs. Repair may still mend a leaf that misses its limits.
set block [ord::get_db_block]
set tree_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set leaf_sinks $::env(SCAN_ENABLE_LEAF_SINKS)
set branch_fanout $::env(SCAN_ENABLE_BRANCH_FANOUT)

# Sinks are cut across their longer side into as many parts as the limit asks for, the two
# sides in proportion to the parts that each will hold.
proc scan_enable_split {items limit} {
  set count [llength $items]
  if {$count <= $limit} { return [list $items] }
  set parts [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {$count * ($parts / 2) / $parts}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_split [lrange $sorted $half end] $limit]]
}

# Each group gets a buffer at its centre, fed from the source net.
proc scan_enable_level {block master source_net groups level} {
  set index 0
  foreach group $groups {
    set x 0; set y 0
    foreach item $group { incr x [lindex $item 0]; incr y [lindex $item 1] }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name "scan_en_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $source_net
    [$inst findITerm X] connect $net
    $net setSigType SIGNAL
    lappend ::scan_enable_buffers $inst
    incr index
  }
  return $index
}

# SOURCE NET
# A port buffer may already stand behind the port; the tree then hangs from its output.
set source_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$source_net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
if {[llength $sinks] == 1} {
  set inst [[lindex $sinks 0] getInst]
  if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set source_net [$iterm getNet] } }
  }
}

# LEVELS
set ::scan_enable_buffers {}
set items {}
foreach iterm [$source_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  lappend items [list $x $y $iterm]
}
set sink_count [llength $items]
set limit $leaf_sinks
set level 0
while {[llength $items] > $branch_fanout} {
  set groups [scan_enable_split $items $limit]
  set count [scan_enable_level $block $tree_master $source_net $groups "l$level"]
  puts "Scan enable tree: level $level, $count buffers over [llength $items] sinks"
  set items {}
  foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set limit $branch_fanout
  incr level
}
puts "Scan enable tree: [llength $::scan_enable_buffers] buffers for $sink_count sinks, [llength $items] on the source net"
