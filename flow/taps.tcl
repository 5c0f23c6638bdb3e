source [file join [file dirname [info script]] plan.tcl]

# TAPS
# Rows are cut around each macro and its halo, and row pieces too short for a tap are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::plan_halo -halo_width_y $::plan_halo
