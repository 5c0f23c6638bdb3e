set main_period 40.0
set ring_period 40.0
set test_value 1
source [file join [file dirname [info script]] vfe.sdc]
