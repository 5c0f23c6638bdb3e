# SRAM CLOCK PIN DIODES
# The router's antenna repair leaves clock nets alone, so the long nets from the SRAM clock
# buffers to their pins get no margin, and u_acc1's broke the met4 side-area rule at sign-off
# (run 21). Each macro clock pin whose met4 side ratio is over 90% of what the rule allows with
# the drain on its net gets diodes beside the nearest row, enough drain area to bring it to 70%,
# the margin that the signal nets have, at the rule's slope of 400 per um2 above 2,609. Pins at
# the core's edge have their nearest rows some 400 um away, and the wires to diodes there raise
# the ratio again, so a pin is left alone once it is within 90%. The ratios
# and limits come from OpenROAD's check, the one that the sign-off runs, on a DEF of the routed
# block (clock_pin_antennas.tcl): the layout tool's own check credited a buffer's drain that
# OpenROAD's did not (run 22). Diodes and the routes to them change the wires, so the check runs
# again after each round, up to three rounds.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_area 0.4347
# The report's variable has a name of its own: the route repair script, sourced below, sets
# 'report' to the router's DRC report, which the check then overwrote (run 22).
set pin_antenna_report $::env(REPORTS_DIR)/clock_pin_antennas.rpt
set ::clock_pin_check [file join [file dirname [info script]] clock_pin_antennas.tcl]

# Each pin's worst side-area entry: its ratio, the rule's limit for it and its net. Any other
# entry over its limit stops the flow, since diodes are sized here by the side-area rule only.
proc side_ratios {report} {
  set ratios [dict create]
  set found [open $report]
  set net ""
  set pin ""
  set partial 0.0
  foreach line [split [read $found] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required] && $pin ne ""} {
      if {![dict exists $ratios $pin] || $partial > [lindex [dict get $ratios $pin] 0]} {
        dict set ratios $pin [list $partial $required $net]
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "clock pin diodes: $pin on $net breaks an antenna rule other than side area: $line"
    }
  }
  close $found
  return $ratios
}

# Ratios of the sign-off's check at every SRAM clock pin; a net that the check did not report,
# or a report that did not list every net, stops the flow.
proc checked_ratios {block report} {
  set def $::env(RESULTS_DIR)/clock_pin_antennas.def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env CHECK_LEFS=$lefs CHECK_DEF=$def CHECK_REPORT=$report \
    openroad -no_init -no_splash -exit $::clock_pin_check \
    > $report.log 2>@1
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { incr pins }
    }
  }
  set found [open $report]
  set text [read $found]
  close $found
  if {![regexp {Checked nets: ([0-9]+)} $text -> nets] || $nets != $pins || ![string match "*Whole block checked*" $text]} {
    error "clock pin diodes: the antenna check did not report all $pins SRAM clock nets and the whole block (see $report.log)"
  }
  side_ratios $report
}

# Diodes beside an instance on one of its input nets, numbered on from those already there.
proc add_diodes {block inst iterm net count} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  lassign [$iterm getAvgXY] ok x y
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set prefix "clock_diode_[$inst getName]_[[$iterm getMTerm] getName]_"
  set first [llength [lsearch -all -glob [lmap diode [$net getITerms] { [$diode getInst] getName }] $prefix*]]
  for {set index $first} {$index < $first + $count} {incr index} {
    set diode [odb::dbInst_create $block $master $prefix$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
  }
  $net setDoNotTouch $held
}

# Diodes that bring a side ratio to 70% of the rule, given the rule's present limit.
proc diode_count {ratio required diode_area} {
  set drain [expr {$required > 400.0 ? ($required - 2609.0) / 400.0 + 0.0225 : 0.0}]
  set area [expr {max(0.0225, ($ratio / 0.7 - 2609.0) / 400.0 + 0.0225)}]
  expr {max(1, int(ceil(($area - $drain) / $diode_area)))}
}

set added 0
for {set diode_round 1} {1} {incr diode_round} {
  set ratios [checked_ratios $block $pin_antenna_report]
  set round_added 0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![string match clk* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {![dict exists $ratios $pin]} continue
      lassign [dict get $ratios $pin] ratio required
      if {$ratio <= 0.9 * $required} continue
      if {$diode_round > 3} {
        if {$ratio > $required} { error "clock pin diodes: $pin side ratio $ratio over the rule's $required after three rounds" }
        puts [format "Clock pin diodes: %s side ratio %.0f against %.0f, within the rule but not the margin after three rounds" $pin $ratio $required]
        continue
      }
      set count [diode_count $ratio $required $diode_area]
      add_diodes $block $inst $iterm $net $count
      puts [format "Clock pin diodes: round %d, %s side ratio %.0f against %.0f, %d diodes" $diode_round $pin $ratio $required $count]
      incr round_added $count
    }
  }
  # Any other pin that breaks the rule in the whole block's check.
  dict for {pin entry} $ratios {
    lassign $entry ratio required net_name
    if {$ratio <= $required} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "clock pin diodes: no instance for $pin in the block" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "clock pin diodes: no pin $pin in the block" }
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    if {$diode_round > 3} { error "clock pin diodes: $pin on $net_name side ratio $ratio over the rule's $required after three rounds" }
    set count [diode_count $ratio $required $diode_area]
    add_diodes $block $inst $iterm [$iterm getNet] $count
    puts [format "Clock pin diodes: round %d, %s on %s side ratio %.0f against %.0f, %d diodes" $diode_round $pin $net_name $ratio $required $count]
    incr round_added $count
  }
  detailed_placement
  global_route -end_incremental
  if {!$round_added} break
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] route_repair.tcl]
  incr added $round_added
}
puts "Clock pin diodes: $added added"
