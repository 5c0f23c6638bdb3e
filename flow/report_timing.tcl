# PLACED TIMING
# The placed design at the slow corner, on estimated wires and ideal clocks, against the
# constraints as written.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
