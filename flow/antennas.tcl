source [file join [file dirname [info script]] size_recovery.tcl]

# ANTENNAS
# The SRAM inputs carry a gate area only in the run-time LEF copies; a 30% margin on the ratio
# leaves room for the detailed route's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas
