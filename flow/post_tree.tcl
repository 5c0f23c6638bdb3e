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

# The spare flops are sinks of the built tree and links of the chains now, so they join the
# other spares under dont_touch before any repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement

report_clock_latency
report_clock_skew
source [file join [file dirname [info script]] macro_clock_skew.tcl]

# POWER RECOVERY
# Placement-stage repair sizes cells up on estimates, and 4,496 of the 7,596 cells that release
# 1.3 resized kept 2 ns or more of setup slack at sign-off. Once the tree is built, recovery
# gives spare slack back to power and area. The margin asked for does not bound it on the worst
# paths (trial K13: worst slack +0.48 ns before, 0.00 ns after, estimates), so the repair that
# follows mends setup and hold again; against the same tree without it, sign-off's power fell by
# 0.12 mW (K11 to K13).
set recovery_margin 1.0
repair_timing -recover_power 100 -setup_margin $recovery_margin
report_worst_slack -max

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
