set main_period 12.12
set ring_period 40.0
set test_value free
source [file join [file dirname [info script]] vfe.sdc]
