# MACRO CLOCK SKEW
# For each SRAM, the clock arrival at its clock pins against that at the flops wired straight
# to its pins: the ones that drive address, data and controls, and the ones that take its read
# data.
source [file join [file dirname [info script]] macro_pins.tcl]

set worst 0.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $macro]
  set macro_arrivals {}
  foreach clock_pin {clk0 clk1} {
    lappend macro_arrivals [clock_arrival $name/$clock_pin]
  }
  set flop_arrivals {}
  foreach flop [pin_flops $macro] {
    lappend flop_arrivals [clock_arrival $flop/CLK]
  }
  if {![llength $flop_arrivals]} { error "macro clock skew: no pin flops found at $name" }
  set macro_low [tcl::mathfunc::min {*}$macro_arrivals]
  set macro_high [tcl::mathfunc::max {*}$macro_arrivals]
  set flop_low [tcl::mathfunc::min {*}$flop_arrivals]
  set flop_high [tcl::mathfunc::max {*}$flop_arrivals]
  set skew [expr {max(abs($macro_high - $flop_low), abs($flop_high - $macro_low))}]
  set worst [expr {max($worst, $skew)}]
  puts [format "Macro clock skew: %-40s macro %.3f to %.3f ns, %4d pin flops %.3f to %.3f ns, skew %.3f ns" \
    $name $macro_low $macro_high [llength $flop_arrivals] $flop_low $flop_high $skew]
}
puts [format "Macro clock skew: worst %.3f ns" $worst]
