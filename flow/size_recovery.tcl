# SIZE RECOVERY
# Setup repair sizes cells up on the estimates of each stage, and a cell once sized up stays so:
# release 1.3 resized 7,596 cells of the netlist for +21,785 um2, and 4,496 of them kept 2 ns or
# more of setup slack at sign-off (make buffer-census, run 22). After the last repair on global
# routes, each cell that is larger than synthesis left it and keeps at least recovery_slack of
# setup slack at its output goes back to its synthesized size. A cell whose output then keeps
# less than recovery_floor, or whose output slew passes recovery_slew (the limit is 0.75 ns),
# takes its repaired size again; every path through a recovered cell passes its output, so no
# path falls under the floor. Only the size changes: no buffer goes, and no cell moves.
set recovery_slack 1.0
set recovery_floor 0.5
set recovery_slew 0.6

proc recovery_family {master} { regsub {_[0-9]+$} $master {} }
proc recovery_drive {master} {
  if {![regexp {_([0-9]+)$} $master -> drive]} { return 0 }
  return $drive
}

# Worst setup slack and largest slew at a cell's outputs.
proc recovery_output {inst} {
  set slack 1e9
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $iterm]
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} { set slew $pin_slew }
  }
  list $slack $slew
}

proc recovery_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

set block [ord::get_db_block]
# The synthesized netlist, as the flow's first stage read it.
set synthesized [dict create]
set netlist_file [file join $::env(RESULTS_DIR) 1_2_yosys.v]
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $netlist
if {![dict size $synthesized]} { error "size recovery: no cell found in $netlist_file" }

global_route -start_incremental
estimate_parasitics -global_routing
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set area_before [recovery_area $block]

set recovered {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $synthesized $name] || [$inst isDoNotTouch]} continue
  set now [[$inst getMaster] getName]
  set given [dict get $synthesized $name]
  if {$now eq $given || [recovery_family $now] ne [recovery_family $given]} continue
  if {[recovery_drive $now] <= [recovery_drive $given]} continue
  lassign [recovery_output $inst] slack slew
  if {$slack < $recovery_slack} continue
  replace_cell [sta::db_inst_to_sta $inst] $given
  lappend recovered [list $inst $now]
}
estimate_parasitics -global_routing
puts "Size recovery: [llength $recovered] cells back at their synthesized size"

for {set pass 1} {$pass <= 5} {incr pass} {
  set kept {}
  set undone 0
  foreach entry $recovered {
    lassign $entry inst repaired
    lassign [recovery_output $inst] slack slew
    if {$slack < $recovery_floor || $slew > $recovery_slew} {
      replace_cell [sta::db_inst_to_sta $inst] $repaired
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set recovered $kept
  if {!$undone} break
  estimate_parasitics -global_routing
  puts "Size recovery: pass $pass, $undone cells back at their repaired size"
}

check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "Size recovery: %d cells, %.1f um2 of cells less; worst setup %.3f ns (was %.3f), worst hold %.3f ns (was %.3f), estimates on global routes" \
  [llength $recovered] [expr {$area_before - [recovery_area $block]}] \
  [sta::worst_slack -max] $setup_before [sta::worst_slack -min] $hold_before]
