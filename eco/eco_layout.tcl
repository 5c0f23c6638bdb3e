# LIBRARIES AND BASE DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The sign-off's extraction read two ECO pins at 0.756 ns where this session's read them under
# the 0.75 ns limit, so the ECO is judged and repaired against 5% less.
set_max_transition 0.71 [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The base flow's routing layers; its room around the sequence control is what the new cells
# take, so that padding is not set here.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set repeaters {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

# The base cells as they stand, to count what the ECO changes
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# BASE TIMING
# Both corners are extracted from the routed metal, maximum RC at the slow corner and minimum
# at the fast one, and the ECO is held to what the base gives.
define_process_corner -ext_model_index 0 slow
proc extract_corners {name} {
  foreach {corner rules} [list slow $::env(RC_RULES).max.calibre fast $::env(RC_RULES).min.calibre] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DIR)/${name}_$corner.spef
  }
  foreach corner {slow fast} { read_spef -corner $corner $::env(OUT_DIR)/${name}_$corner.spef }
  set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO: %s has %d slew and load violations, setup WNS %.3f ns, hold WNS %.3f ns" $name $faults $setup $hold]
  list $faults $setup $hold
}

set base_timing [extract_corners base]
file delete $::env(OUT_DIR)/base_slow.spef $::env(OUT_DIR)/base_fast.spef

# FILLERS
remove_fillers
global_route -start_incremental

# PATCH
# What the ECO netlist changes, as found against the base: new cells, their wiring to base
# nets, and the base pins that take the new logic.
source $::env(ECO_PATCH)
set touched_nets [dict create]
set new_cells {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  } elseif {![dict exists $::created_nets $name]} {
    error "eco: net $name already stands in the base"
  }
  dict set ::created_nets $name 1
  return $net
}
set created_nets [dict create]

# A base net is found by its port or by the pin of the cell that drives it in the base layout.
# Flops of the layout are the scan twins of the synthesized ones.
proc base_net {reference} {
  lassign $reference kind name pin family
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name in the base" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $bterm connect $net
    }
    return $net
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the base" }
  set master [[$inst getMaster] getName]
  if {![string match ${family}_* $master] && ![string match [regsub {__} $family {__s}]_* $master]} {
    error "eco: $name is $master in the base, not $family"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_$pin"]
    $iterm connect $net
  }
  return $net
}

proc tie_net {value} {
  set name "eco_tie_[incr ::ties]"
  set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] $name]
  lappend ::new_cells $tie
  set net [new_net ${name}_net]
  [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
  return $net
}
set ties 0

proc reference_net {reference} {
  lassign $reference kind value
  switch $kind {
    new { return [new_net $value] }
    base { return [base_net $value] }
    tie { return [tie_net $value] }
  }
  error "eco: unknown reference $reference"
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# New registers become their scan twins, like every flop of the base.
set new_flops {}
foreach register $eco_registers {
  lassign $register name kind root
  regexp {^sky130_fd_sc_hd__(.*)$} $kind -> plain
  set master [$db findMaster sky130_fd_sc_hd__s$plain]
  if {$master eq "NULL"} { error "eco: $kind has no scan twin" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  lappend new_flops [list $inst $root]
}
foreach cell $eco_cells {
  lassign $cell name kind
  set master [$db findMaster $kind]
  if {$master eq "NULL"} { error "eco: no cell $kind" }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
  lassign $connection name pin reference
  attach [$block findInst $name] $pin [reference_net $reference]
}

# Pins of base registers and gates that take new logic let go of their old nets, which the
# sweep below follows back.
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the base" }
  set old [[$inst findITerm $pin] getNet]
  attach $inst $pin [reference_net $reference]
  if {$old ne "NULL"} { lappend released [$old getName] }
}
puts "ECO: [llength $new_cells] cells from the ECO netlist, [llength $eco_endpoints] base pins rewired"

# SWEEP
# Base gates that now drive nothing go, back through their cones, with the antenna diodes on
# their nets. Registers, macros, clock gates and ports stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![physical [$iterm getInst]]} { incr count }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL"
        && [lsearch -exact $::new_cells $inst] < 0}
}

set removed {}
while {[llength $released]} {
  set net [$block findNet [lindex $released end]]
  set released [lrange $released 0 end-1]
  if {$net eq "NULL" || [loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![sweepable $driver]} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { incr outputs }
  }
  if {$outputs} continue
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend released [$other getName] }
    touch $other
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach iterm [$net getITerms] {
    if {[physical [$iterm getInst]]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] base cells swept: [join $removed {, }]"

# PLACEMENT
# Each new cell goes to the mean of the pins it connects, the base cells' fixed and the new
# ones' from the last round; nets of more than 30 pins (resets, enables) do not pull. A new flop
# is pulled by its inputs alone, so that it stands where its data comes from and a long wire to
# its loads starts at the flop. The base cells are locked, so that legalization moves only the
# new ones.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set position [dict create]
set sequence_control {}
foreach inst [$block getInsts] {
  if {[string match u_seqctl.* [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend sequence_control [centre $inst]
  }
}
if {![llength $sequence_control]} { error "eco: no cell of u_seqctl in the base" }
set home [list [expr {[tcl::mathop::+ {*}[lmap p $sequence_control { lindex $p 0 }]] / [llength $sequence_control]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $sequence_control { lindex $p 1 }]] / [llength $sequence_control]}]]
foreach inst $new_cells { dict set position $inst $home }

proc spread {movable} {
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $movable {
      set xs {}
      set ys {}
      set flop [expr {[$inst findITerm CLK] ne "NULL"}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30} continue
        if {$flop && [$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [physical $neighbour]} continue
          if {[dict exists $::position $neighbour]} {
            set point [dict get $::position $neighbour]
          } else {
            set point [centre $neighbour]
          }
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs]} {
        dict set ::position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
}
spread $new_cells

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $movable {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}

# CLOCK LEAVES
# Each new flop joins the leaf net of a base flop with the same clock root (the clk port, or the
# clock gate that the ECO netlist puts in front of it, through an even number of the tree's
# inverters) and is placed beside it, so no clock buffer is added and the leaf wire stays short.
# That flop is the one of the new flop's own unit nearest to where its inputs pull it, or of
# any unit where its own has none on that root. The gates then settle around the flops.
proc clock_root {net} {
  if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
  set root "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [list port [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[$driver findITerm GCLK] ne "NULL"} {
      set root [list gate [$driver getName] 0]
    } elseif {[regexp $::repeaters $master -> kind]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lassign [clock_root [$input getNet]] where name parity
          set root [list $where $name [expr {$kind in {inv bufinv clkinv clkinvlp} ? !$parity : $parity}]]
        }
      }
    } else {
      set root [list logic [$driver getName] 0]
    }
  }
  dict set ::roots $net $root
  return $root
}
set roots [dict create]

proc clock_port {net} {
  lassign [clock_root $net] kind name
  while {$kind eq "gate"} {
    lassign [clock_root [[[$::block findInst $name] findITerm CLK] getNet]] kind name
  }
  return $name
}

set base_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  lappend base_flops $inst
}

set leaves [dict create]
foreach flop $new_flops {
  lassign $flop inst root
  set point [dict get $position $inst]
  set unit [lindex [split [$inst getName] .] 0]
  set best ""
  foreach other $base_flops {
    set net [[$other findITerm CLK] getNet]
    set found [clock_root $net]
    if {[lindex $found 0] ne [lindex $root 0] || [lindex $found 1] ne [lindex $root 1] || [lindex $found 2]} continue
    set rank [expr {[lindex [split [$other getName] .] 0] ne $unit}]
    set d [distance [centre $other] $point]
    if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $d < [lindex $best 1])} {
      set best [list $rank $d $other $net]
    }
  }
  if {$best eq ""} { error "eco: no base flop on the clock root $root" }
  lassign $best rank d neighbour leaf
  attach $inst CLK $leaf
  dict set leaves $inst $leaf
  dict set position $inst [centre $neighbour]
  puts [format "ECO: %s on clock leaf %s, %.1f um from %s" [$inst getName] [$leaf getName] \
    [expr {$d / double([$block getDbUnitsPerMicron])}] [$neighbour getName]]
}
set flop_cells [lmap flop $new_flops { lindex $flop 0 }]
spread [lmap inst $new_cells { expr {[lsearch -exact $flop_cells $inst] < 0 ? $inst : [continue]} }]
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

legalize $new_cells

# NEAREST EQUIVALENT NETS
# A base net may reach its loads through a tree of buffers (resets, enables, wide fan-out). A
# new pin takes the net of that tree whose nearest pin is closest to it, not the tree's root.
proc net_distance {net point self} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $self || [physical $inst]} continue
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 200} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![llength [[$out getNet] getBTerms]]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

set moved_pins 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $created_nets [$net getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set point [centre $inst]
    set best $net
    set best_distance [net_distance $net $point $inst]
    foreach other [lrange [buffer_tree $net] 1 end] {
      set d [net_distance $other $point $inst]
      if {$d ne "" && ($best_distance eq "" || $d < $best_distance)} {
        set best $other
        set best_distance $d
      }
    }
    if {$best ne $net} {
      attach $inst [[$iterm getMTerm] getName] $best
      incr moved_pins
    }
  }
}
puts "ECO: $moved_pins new pins moved to a nearer net of their buffer tree"

# SCAN CHAINS
# The chains run from scan_in[N] to scan_out[N] through the flops' scan data pins, with
# buffers and inverters on some hops; that wiring is what the scan flush traces. Each new flop
# goes between two consecutive flops on its own clock leaf, where the detour is shortest, so no
# chain gets a new end. Its scan enable is the net of the flop before it.
proc next_hops {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp $::repeaters [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[next_hops [$out getNet]] }
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set hops [next_hops $net]
    if {[llength $hops] != 1} { error "eco: chain $chain has [llength $hops] successors after [llength $flops] flops" }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} { error "eco: chain $chain ends on [$target getName]" }
      return $flops
    }
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lappend chains [trace_chain $chain]
}
if {![llength $chains]} { error "eco: no scan_in port" }

proc pin_point {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} { return [centre $inst] }
  list $x $y
}

foreach flop $new_flops {
  set inst [lindex $flop 0]
  set leaf [dict get $leaves $inst]
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set before [lindex $order [expr {$i - 1}]]
      set after [lindex $order $i]
      if {[[$before findITerm CLK] getNet] ne $leaf || [[$after findITerm CLK] getNet] ne $leaf} continue
      set detour [expr {[distance [pin_point $before Q] [pin_point $inst SCD]]
                        + [distance [pin_point $inst Q] [pin_point $after SCD]]
                        - [distance [pin_point $before Q] [pin_point $after SCD]]}]
      if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $chain $i] }
    }
  }
  if {$best eq ""} { error "eco: no two consecutive flops of a chain on [$leaf getName]" }
  lassign $best detour chain i
  set order [lindex $chains $chain]
  set before [lindex $order [expr {$i - 1}]]
  set after [lindex $order $i]
  set hop [[$after findITerm SCD] getNet]
  attach $inst SCD $hop
  attach $inst SCE [[$before findITerm SCE] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [new_net "[$inst getName]_scan"]
    [$inst findITerm Q] connect $output
  }
  attach $after SCD $output
  lset chains $chain [linsert $order $i $inst]
  puts [format "ECO: %s on chain %d between %s and %s, %.1f um of scan wire added" [$inst getName] $chain \
    [$before getName] [$after getName] [expr {$detour / double([$block getDbUnitsPerMicron])}]]
}

# The chains must trace as recorded, and the record is written again for the scan flush's
# readers.
set record [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [trace_chain $chain]
  if {$order ne [lindex $chains $chain]} { error "eco: chain $chain does not trace in its new order" }
  puts $record "chain $chain [clock_port [[[lindex $order 0] findITerm CLK] getNet]] [llength $order]"
  foreach inst $order { puts $record "  [$inst getName]" }
}
close $record

# ROUTING
# Nets that the detailed router leaves with violations are routed again by the base flow's own
# repair, which reads the same report.
set ::all_args [list -output_drc $reports/5_route_drc.rpt -verbose 1]
set route_repair [file join [file dirname [info script]] .. flow route_repair.tcl]

proc route_touched {} {
  set nets 0
  dict for {name _} $::touched_nets {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr nets
  }
  puts "ECO: $nets nets routed again"
  set ::touched_nets [dict create]
  global_route -end_incremental
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
  uplevel #0 [list source $::route_repair]

  # Rerouted long nets can break antenna rules again.
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {!$violations} break
    puts "ECO: antenna round $round, $violations nets over their ratio"
    repair_antennas -ratio_margin 30
    detailed_route {*}$::all_args
    uplevel #0 [list source $::route_repair]
  }
  if {[check_antennas]} { error "eco: antenna violations after three rounds" }
}
route_touched

# EXTRACTION AND REPAIR
# Where the routed block has more slew or load violations than the base, or a negative slack
# worse than the base's, the nets and paths are repaired with the base cells held, then placed
# and routed again, up to three rounds. A block still worse than that is written out all the
# same, for its reports, and the script then fails.
proc worse {result} {
  lassign $result faults setup hold
  lassign $::base_timing base_faults base_setup base_hold
  expr {$faults > $base_faults || $setup < min(0.0, $base_setup) || $hold < min(0.0, $base_hold)}
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
  return $masters
}

set repair_round 0
set timing_failed 0
while {[worse [extract_corners 6_final]]} {
  if {[incr repair_round] > 3} {
    set timing_failed 1
    break
  }
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5

  # only the new cells and the drivers of the nets that the ECO changed may be repaired
  set free [dict create]
  foreach inst $new_cells { dict set free $inst 1 }
  foreach name [dict keys $created_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { foreach iterm [$net getITerms] { dict set free [$iterm getInst] 1 } }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![physical $inst]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set before [cell_masters]

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap
  repair_timing -hold -hold_margin -0.001
  foreach inst $held { $inst setDoNotTouch 0 }

  set after [cell_masters]
  set changed {}
  dict for {inst master} $after {
    if {![dict exists $before $inst] || [dict get $before $inst] ne $master} { lappend changed $inst }
  }
  foreach inst $changed {
    if {[lsearch -exact $new_cells $inst] < 0 && ![dict exists $base_cells [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  puts "ECO: repair round $repair_round changed [llength $changed] cells"
  legalize $changed
  route_touched
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# COUNTS
# Against the base: cells added, removed, resized and moved (fill aside), and the buffers that
# repair put on the new nets.
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  lassign [$inst getLocation] u v
  if {$u != $x || $v != $y || [$inst getOrient] ne $orient} { lappend moved $name }
}
set gone [lmap name [dict keys $base_cells] { expr {[dict exists $present $name] ? [continue] : $name} }]
set buffers 0
foreach name $added {
  if {[regexp {__(buf|clkbuf|dlygate4sd[0-9])_[0-9]+$} [[[$block findInst $name] getMaster] getName]]} { incr buffers }
}
puts "ECO: cells added [llength $added] (of which $buffers buffers), removed [llength $gone],\
  resized [llength $resized], moved [llength $moved]"
puts "ECO: added [join $added {, }]"
puts "ECO: removed [join $gone {, }]"
if {[llength $resized]} { puts "ECO: resized [join $resized {, }]" }
if {[llength $moved]} { puts "ECO: moved [join $moved {, }]" }

# OUTPUTS
set out $::env(OUT_DIR)
write_db $out/6_final.odb
write_def $out/6_final.def
write_sdc $out/6_final.sdc
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} { lappend physical_masters [$master getName] }
  }
}
write_verilog -remove_cells $physical_masters $out/6_final.v
if {$timing_failed} { error "eco: timing or limits worse than the base's after three repair rounds" }
