# PLACEMENT CHECK
check_placement -verbose
source [file join [file dirname [info script]] check_constraints.tcl]
report_tns
report_wns
