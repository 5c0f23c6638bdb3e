# ROUTE REPAIR
# Where the detailed router stops with violations left, mostly at a macro's pin column, the
# signal nets named in its report lose their wires and are routed again, up to three rounds.
# Supply nets are never ripped up.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc violating_nets {report} {
  set nets {}
  set found [open $report]
  foreach line [split [read $found] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
  }
  close $found
  lsort -unique $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set ripped 0
  foreach name [violating_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "Route repair: round $round, $ripped nets routed again"
  if {!$ripped} break
  detailed_route {*}$::all_args
}
