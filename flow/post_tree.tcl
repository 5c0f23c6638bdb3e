# CLOCK BALANCE
# The taps and the macro clock pins are balanced on the built tree before the SDC is read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# TIMING AFTER THE TREE
# Port budgets count from the built tree's mean arrival, which the SDC reads only once the
# tree exists, so the mode's SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

report_clock_latency
report_clock_skew
source [file join [file dirname [info script]] macro_clock_skew.tcl]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
