# SLEW ECO
# Repair judges slew and load on estimated wires. Once routed, a few nets come out over the
# limit with extracted parasitics, so the routed database is extracted at the slow corner's
# maximum RC, those nets are repaired with a margin and routed again, until extraction finds
# none; new buffers and their wires can bring a few more, so this takes up to four rounds.
set spef $::env(RESULTS_DIR)/5_2_route_slow.spef
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
define_process_corner -ext_model_index 0 slow

proc extracted_violations {spef} {
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
  write_spef $spef
  read_spef $spef
  report_check_types -max_slew -max_capacitance -violators
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

for {set eco_round 1} {[set found [extracted_violations $spef]] > 0} {incr eco_round} {
  if {$eco_round > 4} { error "slew ECO: $found pins still over their limits after four rounds" }
  puts "Slew ECO: round $eco_round, $found pins over their limits"
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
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
puts "Slew ECO: no pin over its limit after extraction"
