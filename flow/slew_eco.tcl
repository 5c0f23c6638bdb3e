# SLEW AND HOLD ECO
# Repair judges slew, load and hold on estimated wires. Once routed, a few nets come out over
# the limits with extracted parasitics, and the clock arrivals on the routed trunk differ from
# the estimates, so that scan hops between leaves missed hold at sign-off by up to 0.064 ns.
# The routed database is therefore extracted at each corner's own RC, the misses are repaired
# and routed again, until extraction finds none; new buffers and their wires can bring a few
# more, so this takes up to four rounds. The hold margin is just below zero, because the
# layout tool pads every narrowly met endpoint at a margin of zero or more.
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
define_process_corner -ext_model_index 0 extraction

proc extracted_violations {} {
  foreach {corner rules} [list slow $::env(ECO_RC_RULES) fast [string map {max.calibre min.calibre} $::env(ECO_RC_RULES)]] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -min
  set hold [expr {[worst_slack -min] < 0.0}]
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $hold}
}

# ECO READS
# The base nets that the ECO revision's patch reads must take a spare's input and the wire to
# it within the ECO script's 0.71 ns aim, since a metal-only change resizes nothing. Their
# drivers are sized up a step at a time until every pin of the net reads at most 0.55 ns
# (specification, Spare cells). A port's net is followed through its input buffer.
set ::eco_read_aim 0.55
proc eco_read_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $::env(SPARE_ECO_READS) {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      if {[set net [$bterm getNet]] eq "NULL"} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^input[0-9]+$} [[$iterm getInst] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
      continue
    }
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $name [$inst getName]]} continue
      incr found
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
    if {!$found} { error "slew ECO: no cell or port $name among the ECO's reads" }
  }
  return $nets
}

proc eco_read_slow {} {
  set slow {}
  foreach net [eco_read_nets] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $::eco_read_aim} { lappend slow [list $net $worst] }
  }
  return $slow
}

proc eco_read_resize {slow} {
  set db [ord::get_db]
  foreach entry $slow {
    lassign $entry net slew
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(.*)_([0-9]+)$} [[$driver getMaster] getName] -> family drive]} continue
    set next ""
    foreach size {1 2 3 4 6 8 12 16} {
      if {$size > $drive && [$db findMaster ${family}_$size] ne "NULL"} { set next ${family}_$size; break }
    }
    if {$next eq ""} {
      puts [format "Slew ECO: %s reads %.3f ns, and %s has no larger size" [$net getName] $slew [$driver getName]]
      continue
    }
    $driver swapMaster [$db findMaster $next]
    puts [format "Slew ECO: %s reads %.3f ns, %s sized to %s" [$net getName] $slew [$driver getName] $next]
  }
}

# CLOCK TRIM
# Clock cells below the trunk are resized on extracted wires until the register arrivals on clk
# spread by at most 0.36 ns here, under the sign-off's 0.4 ns skew target (flow/clock_trim.tcl).
# The resized cells are legalized and their nets routed again; the setup and hold rounds below
# then see the new clock arrivals.
source [file join [file dirname [info script]] clock_trim.tcl]
extracted_violations
global_route -start_incremental
set trimmed [clock_trim 0.36 0.20 0.40 20]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
if {[llength $trimmed]} {
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] route_repair.tcl]
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
  check_antennas
  global_connect
}

# SETUP ON EXTRACTED WIRES
# Repair on estimates left four endpoints under the +0.30 ns of setup slack kept at sign-off
# (run 24, trial S6: the ingress weight multiplier at +0.255 ns). This session's extraction
# reads those endpoints 0.15 to 0.25 ns lower than the sign-off does (0.06 against 0.30 ns on
# the worst), so one round of sizing lifts every endpoint that reads under 0.25 ns here.
set setup_floor 0.25
extracted_violations
lassign [trim_spread [trim_registers]] spread - - low high
puts [format "Clock trim: after routing, %.3f to %.3f ns, spread %.3f ns" $low $high $spread]
if {[worst_slack -max] < $setup_floor} {
  puts [format "Slew ECO: setup %.3f ns on extracted wires, sized against %.2f ns" [worst_slack -max] $setup_floor]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_floor -sequence sizeup,swap
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] route_repair.tcl]
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
  check_antennas
  global_connect
}

for {set eco_round 1} {[set found [expr {[extracted_violations] + [llength [set eco_slow [eco_read_slow]]]}]] > 0} {incr eco_round} {
  if {$eco_round > 4} { error "slew ECO: $found pins or hold still over their limits after four rounds" }
  puts "Slew ECO: round $eco_round, $found pins over their limits or hold under the margin, [llength $eco_slow] ECO reads over $::eco_read_aim ns"
  global_route -start_incremental
  eco_read_resize $eco_slow
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin -0.001 -setup_margin 0.05
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  source [file join [file dirname [info script]] route_repair.tcl]
  repair_antennas -ratio_margin 30
  detailed_route {*}$::all_args
  check_antennas
  global_connect
}
puts "Slew ECO: no pin over its limit and hold above the margin after extraction"

source [file join [file dirname [info script]] clock_pin_diodes.tcl]
