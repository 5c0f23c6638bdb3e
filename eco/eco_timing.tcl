# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_FILE)
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner gets its own extraction: maximum RC at the slow corner, minimum at the fast one.
define_process_corner -ext_model_index 0 slow
foreach {corner rules} [list slow $::env(RC_RULES).max.calibre fast $::env(RC_RULES).min.calibre] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT)_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)_$corner.spef
  file delete $::env(OUT)_$corner.spef
}

# TIMING
foreach corner {slow fast} {
  puts [format "Timing: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators
puts "Timing: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3
