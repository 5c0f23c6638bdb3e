# MACRO CLOCK SKEW
# For each SRAM port, the clock arrival at its clock pin against that at the flops wired
# straight to that port's pins: the ones that drive address, data and controls, and the ones
# that take its read data. A port that the RTL holds deselected has none, and is compared with
# the whole macro's pin flops ("macro" in the report).
source [file join [file dirname [info script]] macro_pins.tcl]

set worst 0.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $macro]
  foreach port {0 1} {
    set macro_arrival [clock_arrival $name/clk$port]
    set flops [pin_flops $macro $port]
    set of "port"
    if {![llength $flops]} {
      set flops [pin_flops $macro]
      set of "macro"
    }
    set flop_arrivals {}
    foreach flop $flops {
      lappend flop_arrivals [clock_arrival $flop/CLK]
    }
    if {![llength $flop_arrivals]} { error "macro clock skew: no pin flops found at $name" }
    set flop_low [tcl::mathfunc::min {*}$flop_arrivals]
    set flop_high [tcl::mathfunc::max {*}$flop_arrivals]
    set skew [expr {max(abs($macro_arrival - $flop_low), abs($flop_high - $macro_arrival))}]
    set worst [expr {max($worst, $skew)}]
    puts [format "Macro clock skew: %-40s clk%d %.3f ns, %4d %s pin flops %.3f to %.3f ns, skew %.3f ns" \
      $name $port $macro_arrival [llength $flop_arrivals] $of $flop_low $flop_high $skew]
  }
}
puts [format "Macro clock skew: worst %.3f ns" $worst]
