# The mode files set main_period, ring_period and test_value, then source this file.

proc found {objects what} {
  if {![llength $objects]} { error "vfe.sdc: $what matches nothing" }
  return $objects
}

# CLOCKS
create_clock -name clk -period $main_period [found [get_ports clk] "the clk port"]
create_clock -name ring_clk -period $ring_period [found [get_ports ring_clk] "the ring_clk port"]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The layout flow leaves both free, so that repair buffers scan_en and fixes hold on the shift
# paths as well; each sign-off mode holds them.
if {$test_value ne "free"} {
  # test_mode bypasses the reset synchronizers; it is static within a mode
  set_case_analysis $test_value [found [get_ports test_mode] "test_mode"]
  # scan_en is held for the whole mode, so only one of the functional and scan paths is timed
  set_case_analysis $test_value [found [get_ports scan_en] "scan_en"]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [found [get_lib_cells */sky130_sram_*] "the SRAM views"]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# BOUNDARY
# The hand-off timing views are written without the driving cell, which a view would otherwise
# count into every input arc.
if {![info exists ::handoff_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW LIMIT
# The SRAMs' Liberty asks 0.04 ns at their address and mask pins, which no cell meets. The flow
# reads a copy without it, and every pin, those included, is held to this limit instead.
set_max_transition 0.75 [current_design]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set main_reference [at_mean_arrival clk]

set channel_inputs [found [get_ports {chan_data[*] chan_valid chan_last chan_user[*]}] "the channel stream inputs"]
set_input_delay {*}$main_reference -max 4.8 $channel_inputs
set_input_delay {*}$main_reference -min 0.0 $channel_inputs
set channel_ready [found [get_ports chan_ready] "chan_ready"]
set_output_delay {*}$main_reference -max 4.8 $channel_ready
set_output_delay {*}$main_reference -min 0.0 $channel_ready

set image_inputs [found [get_ports {img_in_data[*] img_in_valid}] "the image bus inputs"]
set image_outputs [found [get_ports {img_out_data[*] img_out_valid}] "the image bus outputs"]
set_input_delay {*}$main_reference -max 6.1 $image_inputs
set_input_delay {*}$main_reference -min 0.0 $image_inputs
set_output_delay {*}$main_reference -max 6.1 $image_outputs
set_output_delay {*}$main_reference -min 0.0 $image_outputs

set result_outputs [found [get_ports {res_data[*] res_valid}] "the result outputs"]
set result_ready [found [get_ports res_ready] "res_ready"]
set_input_delay {*}$main_reference -max 4.8 $result_ready
set_input_delay {*}$main_reference -min 0.0 $result_ready
set_output_delay {*}$main_reference -max 4.8 $result_outputs
set_output_delay {*}$main_reference -min 0.0 $result_outputs

# In the layout flow alone scan_en and test_mode are timed as clk inputs that arrive with the
# clock edge. Both are static in every sign-off mode, so this only keeps their fan-outs inside a
# period. A later arrival made repair time the reset trees from test_mode more tightly than from
# the reset synchronizers, which is the path that the modes time.
if {$test_value eq "free"} {
  set test_inputs [found [get_ports {scan_en test_mode}] "scan_en and test_mode"]
  set_input_delay {*}$main_reference 0.0 $test_inputs
}

# RING_CLK INTERFACES
set ring_reference [at_mean_arrival ring_clk]

set ring_inputs [found [get_ports {ring_in_data[*] ring_in_valid}] "the ring inputs"]
set ring_outputs [found [get_ports {ring_out_data[*] ring_out_valid}] "the ring outputs"]
set_input_delay {*}$ring_reference -max 18.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 18.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk; each end gets a third of its clock's period.
set main_scan [found [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] "the clk scan inputs"]
set main_scan_out [found [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] "the clk scan outputs"]
set_input_delay {*}$main_reference -max [expr {$main_period / 3}] $main_scan
set_input_delay {*}$main_reference -min 0.0 $main_scan
set_output_delay {*}$main_reference -max [expr {$main_period / 3}] $main_scan_out
set_output_delay {*}$main_reference -min 0.0 $main_scan_out
set ring_scan [found [get_ports {scan_in[7]}] "the ring_clk scan input"]
set ring_scan_out [found [get_ports {scan_out[7]}] "the ring_clk scan output"]
set_input_delay {*}$ring_reference -max [expr {$ring_period / 3}] $ring_scan
set_input_delay {*}$ring_reference -min 0.0 $ring_scan
set_output_delay {*}$ring_reference -max [expr {$ring_period / 3}] $ring_scan_out
set_output_delay {*}$ring_reference -min 0.0 $ring_scan_out

# RESETS
set main_reset [found [get_ports rst_n] "rst_n"]
set ring_reset [found [get_ports ring_rst_n] "ring_rst_n"]
set_input_delay {*}$main_reference 0.0 $main_reset
set_input_delay {*}$ring_reference 0.0 $ring_reset
# Both resets are asserted asynchronously and released through a synchronizer, so they are
# bounded to one main period rather than timed to a clock edge.
set_max_delay 12.12 -ignore_clock_latency -from [concat $main_reset $ring_reset]
# A reset edge has no hold relation to either clock; the synchronizer takes its release.
set_false_path -hold -from [concat $main_reset $ring_reset]

# CROSSINGS
# ring_clk and clk are asynchronous. Every path between them ends in a synchronizer or in a FIFO
# word that a synchronized pointer qualifies, so it is bounded to one main period.
set_max_delay 12.12 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction.
set_max_delay 12.12 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizers take any arrival, so no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
