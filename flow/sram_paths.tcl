# DESIGN AT ONE CORNER
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design vfe
# The parasitics come before the constraints, because the port delays are set from the mean
# clock arrival at the registers, which must include the wires as in the sign-off.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# on-chip variation, as in the sign-off
set_operating_conditions -analysis_type on_chip_variation

# MACRO PINS
set srams [get_cells * -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] == 0} { error "no SRAM instance in $::env(NETLIST)" }
set inputs [get_pins -of_objects $srams -filter "direction == input"]
set outputs [get_pins -of_objects $srams -filter "direction == output"]

# REPORTS
set side $::env(SIDE)
set out $::env(OUT)
report_worst_slack -$side -digits 6 > $out/worst.rpt
report_checks -path_delay $side -to $inputs -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/sram_inputs.rpt
report_checks -path_delay $side -through $outputs -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/sram_outputs.rpt
