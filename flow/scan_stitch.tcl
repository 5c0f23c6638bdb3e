# SCAN CHAINS
# Eight chains stitched by location: chains 0 to 6 take the clk flops in seven vertical stripes
# of equal count, chain 7 the ring_clk flops. Each chain runs down the west half of its stripe
# and back up the east half, so it starts and ends near the scan pins on the north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set band [ord::microns_to_dbu 30]

proc register_names {clock} {
  lmap cell [all_registers -clock $clock -cells] { [sta::sta_to_db_inst $cell] getName }
}

proc flop_domain {inst domains} {
  set name [$inst getName]
  foreach {clock names} $domains { if {[dict exists $names $name]} { return $clock } }
  return ""
}

# A first stage of a synchronizer takes its D straight from a flop of the other clock, or from a
# constant behind an asynchronous reset. No chain may end on one, or its output port would read
# a stage that can go metastable.
proc first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set own [flop_domain $inst $domains]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set kind [[$driver getMaster] getName]
    if {[string match *__conb_* $kind] && [$inst findITerm RESET_B] ne "NULL"} { return 1 }
    set other [flop_domain $driver $domains]
    if {$other ne "" && $other ne $own} { return 1 }
  }
  return 0
}

proc snake {insts band descending} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order {}
  set flip 0
  foreach row [lsort -integer {*}[expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
    set cells [lsort -integer -index 0 {*}[expr {$flip ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
    foreach cell $cells { lappend order [lindex $cell 1] }
    set flip [expr {!$flip}]
  }
  return $order
}

proc chain_order {insts band} {
  set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap pair [lrange $by_x 0 [expr {$half - 1}]] { lindex $pair 1 }]
  set east [lmap pair [lrange $by_x $half end] { lindex $pair 1 }]
  concat [snake $west $band 1] [snake $east $band 0]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# DOMAINS
set domains {}
foreach clock {clk ring_clk} {
  set names {}
  foreach name [register_names $clock] { dict set names $name 1 }
  dict set domains $clock $names
}
set main_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
  switch [flop_domain $inst $domains] {
    clk { lappend main_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan: [$inst getName] is on neither clk nor ring_clk" }
  }
}

# CHAINS
set stripes 7
set by_x [lsort -integer -index 0 [lmap inst $main_flops { list [lindex [$inst getLocation] 0] $inst }]]
set chains {}
for {set chain 0} {$chain < $stripes} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $stripes}]
  set last [expr {($chain + 1) * [llength $by_x] / $stripes - 1}]
  lappend chains [chain_order [lmap pair [lrange $by_x $first $last] { lindex $pair 1 }] $band]
}
lappend chains [chain_order $ring_flops $band]

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {![llength $order]} { error "scan: chain $chain is empty" }

  # a chain that would end on a first stage ends on the flop before it instead
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end] $domains]} { incr end -1 }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out is tied low in the RTL; a buffer from the last flop takes the tie's place
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain < $stripes ? "clk" : "ring_clk"}]
  puts "Scan: chain $chain on $clock, [llength $order] flops"
  puts $report "chain $chain $clock [llength $order]"
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report
global_connect
source [file join [file dirname [info script]] check_constraints.tcl]
