# WIRE ESTIMATES
# The platform prices every signal wire as met1. In the routed base of release 1.2 the nets of
# 300 um and more ran about half on met3 and met4, whose resistance is a sixth of met1's, so
# placement-stage repair put repeaters on long nets that the routed design does not need. Signal
# wires are priced here by that mix: met1 and met3 across, met2 and met4 up and down.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -h_resistance 4.99e-04 -h_capacitance 1.95e-04 \
  -v_resistance 5.05e-04 -v_capacitance 1.42e-04
