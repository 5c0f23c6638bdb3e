# BUFFER CENSUS
# Every placed cell that synthesis did not make, sorted by what it serves. A repair repeater
# belongs to the tree below the first driver upstream that is no added repeater.
set timed [expr {[info exists ::env(SDC)] && [info exists ::env(SLOW_LIBS)]}]
set fast [expr {$timed && [info exists ::env(FAST_LIBS)]}]
if {$fast} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
} elseif {[info exists ::env(SLOW_LIBS)]} {
  foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# SYNTHESIZED CELLS
set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $netlist
if {![dict size $synthesized]} { error "census: no cell found in $::env(SYNTH_NETLIST)" }

# CELL KINDS
proc repeater {master} {
  regexp {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [$master getName]
}

proc physical {master} {
  expr {[$master getType] eq "BLOCK" || [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]}
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set placed 0
set added {}
# The tree builder's cells carry its names; the designed trunk, the gate, arm and SRAM clock
# feeds and the balance's pads carry others, and drive nets that their steps mark as clock nets.
proc clock_cell {inst} {
  if {[regexp {^clk(buf|load)_} [plain [$inst getName]]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set walkable [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} continue
  incr placed
  set name [plain [$inst getName]]
  if {[dict exists $synthesized $name]} continue
  lappend added $inst
  if {[repeater $master] && ![clock_cell $inst]} { dict set walkable $inst 1 }
}

# Clock tree, hold, port and antenna cells carry the names that their steps give them.
proc kind_by_name {inst} {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} { return spare }
  if {[clock_cell $inst]} { return clock }
  if {[string match *__diode_* $master]} { return antenna_diode }
  if {[regexp {^ant(buf|load)[0-9]} $name]} { return antenna_repeater }
  if {[string match *__conb_* $master]} { return tie }
  if {[regexp {^hold[0-9]} $name]} { return hold }
  if {[regexp {^(input|output)[0-9]|^scan_out_buffer_} $name]} { return port }
  if {[repeater [$inst getMaster]]} { return repair }
  return logic
}

# TREES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {}
}

proc root_net {net} {
  global walkable
  while {1} {
    lassign [driver_of $net] kind term
    if {$kind ne "iterm" || ![dict exists $walkable [$term getInst]]} { return $net }
    set net [[signal_input [$term getInst]] getNet]
    if {$net eq "NULL"} { return NULL }
  }
}

# sinks and repeaters below a net
proc tree_below {net} {
  global walkable
  set sinks {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $walkable $inst]} {
        lappend repeaters $inst
        set next [[signal_output $inst] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend sinks [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list bterm $bterm] }
    }
  }
  list $sinks $repeaters
}

proc term_point {kind term} {
  if {$kind eq "iterm"} {
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    return [list $x $y]
  }
  set box [$term getBBox]
  list [$box xMin] [$box yMin]
}

proc pin_role {kind term} {
  if {$kind eq "bterm"} {
    set name [$term getName]
    if {[string match scan_out* $name]} { return scan_data }
    if {[string match img_* $name]} { return image }
    return port
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master getType] eq "BLOCK"} { return macro }
  if {[string match *clkp_* [$master getName]] && $pin eq "GATE"} { return gate_enable }
  if {$pin eq "SCE"} { return scan_enable }
  if {$pin eq "SCD"} { return scan_data }
  if {[string match u_image.* [plain [$inst getName]]]} { return image }
  if {$pin in {RESET_B SET_B}} { return reset }
  return logic
}

proc roles_of {sinks} {
  set roles [dict create]
  foreach sink $sinks { dict incr roles [pin_role {*}$sink] }
  return $roles
}

# tree facts, kept for each root
proc tree_facts {root} {
  global facts micron
  if {[dict exists $facts $root]} { return [dict get $facts $root] }
  lassign [driver_of $root] kind term
  set source ""
  set block_driven 0
  if {$kind eq "bterm"} {
    set source [$term getName]
  } elseif {$kind eq "iterm"} {
    set source [plain [[$term getInst] getName]]
    set block_driven [expr {[[[$term getInst] getMaster] getType] eq "BLOCK"}]
  }
  lassign [tree_below $root] sinks repeaters
  set points {}
  if {$kind ne ""} { lappend points [term_point $kind $term] }
  foreach sink $sinks { lappend points [term_point {*}$sink] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  set found [dict create source $source port [expr {$kind eq "bterm"}] block $block_driven \
    span $span sinks [llength $sinks] repeaters [llength $repeaters] roles [roles_of $sinks]]
  dict set facts $root $found
  return $found
}

# The driver decides for scan enable, test mode and resets; the pins below the repeater for
# scan data, clock-gate enables, SRAMs and the image bus; then the driver, span and fan-out.
set long_wire [expr {[info exists ::env(LONG_WIRE_UM)] ? $::env(LONG_WIRE_UM) : 500}]

proc repair_class {inst} {
  global long_wire
  set input [[signal_input $inst] getNet]
  if {$input eq "NULL"} { return unconnected }
  set root [root_net $input]
  if {$root eq "NULL"} { return unconnected }
  set tree [tree_facts $root]
  set source [dict get $tree source]
  set roles [dict get $tree roles]
  if {$source in {scan_en test_mode}} { return scan_test }
  if {$source in {rst_n ring_rst_n} || [regexp {^u_rst_(main|ring)\.} $source]} { return reset }
  if {[dict exists $roles reset] && 2 * [dict get $roles reset] >= [dict get $tree sinks]} { return reset }

  set output [[signal_output $inst] getNet]
  if {$output eq "NULL"} { return unconnected }
  lassign [tree_below $output] sinks
  set own [roles_of $sinks]
  if {[dict keys $own] eq "scan_data"} { return scan_data }
  if {[dict exists $own gate_enable]} { return gate_enable }
  if {[dict get $tree block]} { return sram_output }
  if {[dict exists $own macro]} { return sram_input }
  if {[string match img_* $source] || [string match u_image.* $source] || [dict exists $own image]} { return image }
  if {[regexp {^u_beamformer\.(u_window\.|cross_select|cross_fraction)} $source]} { return window }
  if {[dict get $tree span] >= $long_wire} { return long_wire }
  if {[dict get $tree port] || [dict exists $own port]} { return other_port }
  if {[dict get $tree sinks] >= 32} { return fanout }
  return timing
}

# A hold cell serves a scan path when every pin below it is a scan data pin or a scan_out port.
proc hold_class {inst} {
  set net [[signal_output $inst] getNet]
  if {$net eq "NULL"} { return unconnected }
  lassign [tree_below $net] sinks
  expr {[dict keys [roles_of $sinks]] eq "scan_data" ? "hold_scan" : "hold_functional"}
}

# CLASSES
set facts [dict create]
set class_of [dict create]
foreach inst $added {
  switch [set kind [kind_by_name $inst]] {
    repair { set class [repair_class $inst] }
    hold { set class [hold_class $inst] }
    default { set class $kind }
  }
  dict set class_of $inst $class
}

# STEPS
set step_of [dict create]
if {[info exists ::env(STAGE_DEFS)]} {
  set wanted [dict create]
  foreach inst $added { dict set wanted [plain [$inst getName]] 1 }
  foreach def $::env(STAGE_DEFS) {
    set stage [file rootname [file tail $def]]
    set found [open $def]
    set inside 0
    set seen 0
    while {[gets $found line] >= 0} {
      if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
      if {[string match "END COMPONENTS*" $line]} break
      if {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        incr seen
        set name [plain $name]
        if {[dict exists $wanted $name] && ![dict exists $step_of $name]} { dict set step_of $name $stage }
      }
    }
    close $found
    if {!$seen} { error "census: no components read from $def" }
  }
}

# POWER
# A per-instance power table of a sign-off run: the instance first, the total in watts last.
set power [dict create]
set power_total 0.0
if {[info exists ::env(POWER_TABLE)]} {
  set table [open $::env(POWER_TABLE)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} { error "census: unreadable power line: $line" }
    dict set power [plain [lindex $fields 0]] $watts
    set power_total [expr {$power_total + $watts}]
  }
  close $table
  foreach inst [$block getInsts] {
    if {![dict exists $power [plain [$inst getName]]]} { error "census: [$inst getName] is not in $::env(POWER_TABLE)" }
  }
}

# TIMING
if {$timed} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  report_worst_slack -max -digits 3
  if {$fast} { report_worst_slack -min -digits 3 }
}

proc pin_slack {inst pin which} {
  set slack [get_property [get_pins [$inst getName]/$pin] $which]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return unconstrained }
  return $slack
}

proc output_slack {inst} {
  set iterm [signal_output $inst]
  if {$iterm eq "NULL"} { return "" }
  pin_slack $inst [[$iterm getMTerm] getName] slack_max
}

# A repeater can serve a path that does not pass through it, by taking load off the net, so a
# repair repeater is judged by the worst path through its tree's driver.
proc root_slack {inst} {
  set input [[signal_input $inst] getNet]
  if {$input eq "NULL" || [set root [root_net $input]] eq "NULL"} { return "" }
  lassign [driver_of $root] kind term
  if {$kind eq "iterm"} { return [pin_slack [$term getInst] [[$term getMTerm] getName] slack_max] }
  if {$kind eq "bterm"} {
    set slack [get_property [get_ports [$term getName]] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return unconstrained }
    return $slack
  }
  return ""
}

set slack_left [expr {[info exists ::env(SLACK_LEFT_NS)] ? $::env(SLACK_LEFT_NS) : 2.0}]

proc spare {slack} {
  global slack_left
  expr {$slack eq "unconstrained" || ([string is double -strict $slack] && $slack >= $slack_left)}
}

# TALLY
proc tally {key amount} {
  global totals
  if {![dict exists $totals $key]} { dict set totals $key 0 }
  dict set totals $key [expr {[dict get $totals $key] + $amount}]
}

proc total {key} {
  global totals
  expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}
}

proc cell_area {master} {
  global micron
  expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}
}

set totals [dict create]
set cells_file ""
if {[info exists ::env(CELLS_TSV)]} {
  set cells_file [open $::env(CELLS_TSV) w]
  puts $cells_file "instance\tmaster\tclass\tstep\tarea_um2\tslack_ns\tpower_w"
}
foreach inst $added {
  set class [dict get $class_of $inst]
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set area [cell_area $master]
  set step [expr {[dict exists $step_of $name] ? [dict get $step_of $name] : "-"}]
  set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
  set slack ""
  if {$timed} {
    set slack [expr {[kind_by_name $inst] eq "repair" ? [root_slack $inst] : [output_slack $inst]}]
  }
  if {$class eq "timing"} { set class [expr {[spare $slack] ? "timing_spare" : "timing_tight"}] }
  foreach group [list $class all] {
    tally "$group count" 1
    tally "$group area" $area
    tally "$group power" $watts
    tally "$group spare" [spare $slack]
  }
  tally "$class step $step" 1
  if {$cells_file ne ""} {
    puts $cells_file [join [list $name [$master getName] $class $step [format %.3f $area] $slack $watts] \t]
  }
}
if {$cells_file ne ""} { close $cells_file }

# CENSUS TABLE
set classes {
  scan_test "scan enable and test mode trees"
  reset "resets"
  gate_enable "clock-gate enables"
  window "window and crossbar fan-out"
  image "image bus"
  sram_output "SRAM outputs"
  sram_input "SRAM inputs"
  scan_data "scan data hops"
  long_wire "long wires"
  other_port "other port nets"
  fanout "other nets of 32 sinks or more"
  timing_spare "timing repair, slack left"
  timing_tight "timing repair, slack short"
  logic "logic rebuilt by setup repair"
  port "port buffers"
  hold_scan "hold, scan paths"
  hold_functional "hold, functional paths"
  clock "clock tree"
  antenna_diode "antenna diodes"
  antenna_repeater "antenna repeaters"
  tie "tie cells"
  spare "spare cells"
  unconnected "unconnected"
  all "all added cells"
}
set classed 0
foreach {class title} $classes {
  if {$class ne "all"} { incr classed [total "$class count"] }
}
if {$classed != [llength $added]} { error "census: [llength $added] added cells, $classed classed" }

puts [format "Census: %d cells placed besides macros, fill and taps: %d from synthesis, %d added" \
  $placed [expr {$placed - [llength $added]}] [llength $added]]
puts [format "Census: a long wire spans %.0f um or more; slack left is %.2f ns or more, through the tree's driver for a repair repeater and at the output for any other cell" \
  $long_wire $slack_left]
puts [format "%-34s %7s %10s %9s %7s %11s" Class Cells Area_um2 Power_mW Share Slack_left]
foreach {class title} $classes {
  set count [total "$class count"]
  if {!$count} continue
  set watts [total "$class power"]
  set milliwatts -
  set share -
  if {$power_total > 0} {
    set milliwatts [format "%.3f" [expr {1e3 * $watts}]]
    set share [format "%.2f%%" [expr {100.0 * $watts / $power_total}]]
  }
  set left [expr {$timed ? [total "$class spare"] : "-"}]
  puts [format "%-34s %7d %10.1f %9s %7s %11s" $title $count [total "$class area"] $milliwatts $share $left]
}
if {$power_total > 0} {
  puts [format "Census: power of every instance in the table %.3f mW" [expr {1e3 * $power_total}]]
} else {
  puts "Census: power not estimated, no power table given"
}

if {[dict size $step_of]} {
  puts ""
  puts "Cells by the stage whose database first holds them"
  foreach {class title} $classes {
    set steps {}
    foreach key [lsort [dict keys $totals "$class step *"]] {
      lappend steps "[lindex $key end] [dict get $totals $key]"
    }
    if {[llength $steps]} { puts [format "  %-34s %s" $title [join $steps ", "]] }
  }
}

# RESIZED CELLS
set resized 0
set resized_spare 0
set resized_area 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $synthesized $name]} continue
  set master [$inst getMaster]
  set given [dict get $synthesized $name]
  if {[regexp {__s[a-z]*df} [$master getName]]} { set given [string map {__ __s} $given] }
  if {[$master getName] eq $given} continue
  set before [[ord::get_db] findMaster $given]
  if {$before eq "NULL"} { error "census: no cell $given for $name" }
  incr resized
  set resized_area [expr {$resized_area + [cell_area $master] - [cell_area $before]}]
  if {$timed} { incr resized_spare [spare [output_slack $inst]] }
}
puts ""
puts [format "Census: %d cells of the netlist resized, %+.1f um2, %s of them with slack left" \
  $resized $resized_area [expr {$timed ? $resized_spare : "-"}]]

# SCAN HOPS
# Each chain from its scan_in port, through any repeaters, to the next scan data pin; a hop
# joins two flops on different clock leaves when their clock pins sit on different nets.
proc scan_successor {start} {
  set next {}
  set nets [list [list $start 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net holds
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend next [list port $bterm $holds] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [list flop $inst $holds]
      } elseif {[repeater [$inst getMaster]]} {
        set output [[signal_output $inst] getNet]
        if {$output ne "NULL"} { lappend nets [list $output [expr {$holds + [regexp {^hold[0-9]} [$inst getName]]}]] }
      }
    }
  }
  if {[llength $next] != 1} { error "census: [llength $next] scan successors below [$start getName]" }
  lindex $next 0
}

proc leaf {inst} { [[$inst findITerm CLK] getNet] getName }

set hops 0
set crossing 0
set holds_crossing 0
set holds_same 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set previous ""
  set net [$port getNet]
  while {1} {
    lassign [scan_successor $net] kind target holds
    if {$kind eq "port"} break
    if {$previous ne ""} {
      incr hops
      if {[leaf $previous] ne [leaf $target]} {
        incr crossing
        incr holds_crossing $holds
      } else {
        incr holds_same $holds
      }
    }
    set previous $target
    set net [[$target findITerm Q] getNet]
  }
}
if {!$chain} { error "census: no scan_in port" }
puts [format "Census: %d scan chains, %d hops between flops, %d of them between clock leaves" $chain $hops $crossing]
puts [format "Census: hold cells on scan hops between leaves %d, within a leaf %d" $holds_crossing $holds_same]

# HOLD MARGIN
# At the fast corner, the hold cells that every endpoint below them could lose and still keep
# the given slack: each endpoint gives up its largest hold cells first while its slack lasts.
# Load and slew changes are not counted, so this is an estimate.
proc hold_cell_delay {inst} {
  set input [get_pins [$inst getName]/[[[signal_input $inst] getMTerm] getName]]
  set output [get_pins [$inst getName]/[[[signal_output $inst] getMTerm] getName]]
  set delays {}
  foreach edge {rise fall} {
    set before [get_property $input arrival_min_$edge]
    set after [get_property $output arrival_min_$edge]
    if {[string is double -strict $before] && [string is double -strict $after]} {
      lappend delays [expr {$after - $before}]
    }
  }
  expr {[llength $delays] ? [tcl::mathfunc::min {*}$delays] : 0.0}
}

if {$fast} {
  set hold_cells {}
  foreach inst $added {
    if {[kind_by_name $inst] eq "hold"} { lappend hold_cells $inst }
  }
  set hold_delay [dict create]
  set endpoints [dict create]
  foreach inst $hold_cells {
    dict set hold_delay $inst [hold_cell_delay $inst]
    lassign [tree_below [[signal_output $inst] getNet]] sinks
    foreach sink $sinks {
      lassign $sink kind term
      if {$kind eq "iterm"} { dict lappend endpoints $term $inst }
    }
  }

  foreach margin {0.0 0.025} {
    set kept [dict create]
    dict for {term cells} $endpoints {
      set slack [pin_slack [$term getInst] [[$term getMTerm] getName] slack_min]
      if {$slack eq "unconstrained"} continue
      set room [expr {$slack - $margin}]
      set largest [lsort -real -decreasing -index 0 [lmap inst [lsort -unique $cells] { list [dict get $hold_delay $inst] $inst }]]
      foreach pair $largest {
        lassign $pair delay inst
        if {$delay <= $room} {
          set room [expr {$room - $delay}]
        } else {
          dict set kept $inst 1
        }
      }
    }
    set spare_scan 0
    set spare_functional 0
    foreach inst $hold_cells {
      if {[dict exists $kept $inst]} continue
      if {[dict get $class_of $inst] eq "hold_scan"} { incr spare_scan } else { incr spare_functional }
    }
    puts [format "Census: hold cells that could go with %.3f ns of hold slack kept at the fast corner: %d on scan paths, %d functional, of %d" \
      $margin $spare_scan $spare_functional [llength $hold_cells]]
  }

  # every hold cell at zero delay, its wires kept
  foreach inst $hold_cells {
    set input [get_pins [$inst getName]/[[[signal_input $inst] getMTerm] getName]]
    set output [get_pins [$inst getName]/[[[signal_output $inst] getMTerm] getName]]
    set_assigned_delay -cell -corner fast -min -from $input -to $output 0.0
  }
  set missing 0
  dict for {term cells} $endpoints {
    set slack [pin_slack [$term getInst] [[$term getMTerm] getName] slack_min]
    if {$slack ne "unconstrained" && $slack < 0.0} { incr missing }
  }
  puts [format "Census: with every hold cell at zero delay, %d of %d endpoints below them miss hold; worst hold slack %.3f ns" \
    $missing [dict size $endpoints] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
