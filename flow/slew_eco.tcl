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

for {set eco_round 1} {[set found [extracted_violations]] > 0} {incr eco_round} {
  if {$eco_round > 4} { error "slew ECO: $found pins or hold still over their limits after four rounds" }
  puts "Slew ECO: round $eco_round, $found pins over their limits or hold under the margin"
  global_route -start_incremental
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
