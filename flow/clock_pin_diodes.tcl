# SRAM CLOCK PIN DIODES
# The router's antenna repair leaves clock nets alone, so the long nets from the SRAM clock
# buffers to their pins get no margin, and u_acc1's broke the met4 side-area rule at sign-off
# (run 21). Each macro clock pin whose met4 side ratio is over 70% of what the rule allows with
# the drain on its net gets diodes beside the nearest row, enough drain area to restore the 30%
# margin that the signal nets have, at the rule's slope of 400 per um2 above 2,609.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_area 0.4347
set report $::env(REPORTS_DIR)/clock_pin_antennas.rpt

proc side_ratios {report} {
  set ratios [dict create]
  set found [open $report]
  set pin ""
  set partial 0.0
  foreach line [split [read $found] "\n"] {
    if {[regexp {Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required] && $pin ne ""} {
      if {![dict exists $ratios $pin] || $partial > [lindex [dict get $ratios $pin] 0]} {
        dict set ratios $pin [list $partial $required]
      }
    }
  }
  close $found
  return $ratios
}

set added 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    check_antennas -net [$net getName] -verbose -report_file $report
    set ratios [side_ratios $report]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $ratios $pin]} continue
    lassign [dict get $ratios $pin] ratio required
    if {$ratio <= 0.7 * $required} continue
    set drain [expr {max(0.0, ($required - 2609.0) / 400.0 + 0.0225)}]
    set area [expr {max(0.0225, ($ratio / 0.7 - 2609.0) / 400.0 + 0.0225)}]
    set count [expr {max(1, int(ceil(($area - $drain) / $diode_area)))}]
    lassign [$iterm getAvgXY] ok x y
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      set diode [odb::dbInst_create $block $diode_master "clock_diode_[$inst getName]_[[$iterm getMTerm] getName]_$index"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
    }
    $net setDoNotTouch $held
    puts [format "Clock pin diodes: %s side ratio %.0f against %.0f, %d diodes" $pin $ratio $required $count]
    incr added $count
  }
}
detailed_placement
global_route -end_incremental
if {$added} {
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] route_repair.tcl]
}
puts "Clock pin diodes: $added added"
