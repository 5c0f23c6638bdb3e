# LAYOUT FIGURES
# Utilization, clock insertion delay and skew of the final block, with its extracted
# parasitics at the slow corner.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# UTILIZATION
# Cells and taps over the core less the macros; fill and decap count as empty.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * 1.0 * [$core dy]}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * 1.0 * [$master getHeight]}]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macros
  } elseif {[regexp {__(fill|decap|tapvpwrvgnd)} $name -> what]} {
    set kind [expr {$what eq "tapvpwrvgnd" ? "taps" : "fill"}]
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set square [expr {pow([$block getDbUnitsPerMicron], 2)}]
set free [expr {$core_area - [dict get $areas macros]}]
puts [format "Figure core_area_um2 %.0f" [expr {$core_area / $square}]]
puts [format "Figure macro_area_um2 %.0f" [expr {[dict get $areas macros] / $square}]]
puts [format "Figure cells %d" [dict get $counts cells]]
puts [format "Figure cell_area_um2 %.0f" [expr {[dict get $areas cells] / $square}]]
puts [format "Figure tap_area_um2 %.0f" [expr {[dict get $areas taps] / $square}]]
puts [format "Figure utilization_pct %.1f" [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $free}]]
puts [format "Figure core_utilization_pct %.1f" [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]

# CLOCKS
report_clock_latency -digits 3
report_clock_skew -digits 3
source [file join [file dirname [info script]] macro_clock_skew.tcl]
