source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set places [plan_places $block]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} { error "pins: $pattern matches no port" }
    foreach port $ports { lappend names [get_name $port] }
  }
  return $names
}

proc band_edge {places wrapper side} {
  lassign [dict get $places $wrapper] inst orient x y width height
  expr {$side eq "bottom" ? $y : $y + $height}
}

# Pins take every track of their layer; a group's region is centred where it is wanted and
# made a third longer than its pins need.
proc pin_region {edge names pitch centre} {
  set half [expr {[llength $names] * $pitch * 1.33 / 2}]
  set_io_pin_constraint -pin_names $names \
    -region $edge:[format %.2f [expr {$centre - $half}]]-[format %.2f [expr {$centre + $half}]]
}

# WEST
# The image bus enters at the middle of the channel and the channel stream just above it,
# toward ingress and the sample store.
set channel_low [band_edge $places [lindex $::plan_south 0] top]
set channel_high [band_edge $places [lindex $::plan_north 0] bottom]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set image_in [port_names {img_in_data[*] img_in_valid}]
pin_region left $image_in 0.68 $channel_middle
set stream [port_names {chan_data[*] chan_valid chan_last chan_user[*] chan_ready}]
pin_region left $stream 0.68 \
  [expr {$channel_middle + ([llength $image_in] + [llength $stream]) * 0.68 * 1.33 / 2 + 10}]

# EAST
# The image bus leaves at the middle of the channel, the results just above it.
set channel_low [band_edge $places [lindex $::plan_south end-2] top]
set channel_high [band_edge $places [lindex $::plan_north end-2] bottom]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set image_out [port_names {img_out_data[*] img_out_valid}]
pin_region right $image_out 0.68 $channel_middle
set results [port_names {res_data[*] res_valid res_ready}]
pin_region right $results 0.68 \
  [expr {$channel_middle + ([llength $image_out] + [llength $results]) * 0.68 * 1.33 / 2 + 10}]

# NORTH
# Over the gap after u_sample_hi, above the ring node.
lassign [dict get $places $::plan_pin_gap_after] inst orient x y width height
set gap_low [expr {$x + $width}]
set next [lindex $::plan_north [expr {[lsearch $::plan_north $::plan_pin_gap_after] + 3}]]
set gap_high [lindex [dict get $places $next] 2]
pin_region top [port_names {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in[*] scan_out[*] \
  ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}] 0.46 [expr {($gap_low + $gap_high) / 2}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks

# The later pin step of the flow would place them again; fixed pins stay where they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "PLACED"} { $bpin setPlacementStatus FIRM }
  }
}
