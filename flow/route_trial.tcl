# GLOBAL ROUTE TRIAL
# A global route of the placed design, before the clock tree, to see the congestion in the
# middle channel. Signals stay on met1 to met4.
source [file join [file dirname [info script]] plan.tcl]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose

# MIDDLE CHANNEL
# Overflowing cells of the route grid that lie between the two macro bands: below the north
# macros and above the south ones at their own x, the gaps left out.
set south {}
set north {}
foreach {wrapper facing} $::plan_south { lappend south [[plan_macro $block $wrapper] getBBox] }
foreach {wrapper facing} $::plan_north { lappend north [[plan_macro $block $wrapper] getBBox] }
proc channel_bounds {x south north} {
  set low -1
  set high -1
  foreach box $south {
    if {$x >= [$box xMin] && $x <= [$box xMax]} { set low [$box yMax] }
  }
  foreach box $north {
    if {$x >= [$box xMin] && $x <= [$box xMax]} { set high [$box yMin] }
  }
  if {$low < 0} { set low [tcl::mathfunc::min {*}[lmap box $south { $box yMax }]] }
  if {$high < 0} { set high [tcl::mathfunc::max {*}[lmap box $north { $box yMin }]] }
  list $low $high
}

set total 0
set channel 0
set found [open $::env(REPORT)]
foreach line [split [read $found] "\n"] {
  if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} continue
  incr total
  lassign [channel_bounds [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] $south $north] low high
  if {[ord::microns_to_dbu $y1] > $low && [ord::microns_to_dbu $y0] < $high} { incr channel }
}
close $found
puts "Route trial: $total congested cells, $channel of them in the middle channel"
