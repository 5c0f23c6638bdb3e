lassign $argv netlist stages
set rtl [split $::env(SYNTH_RTL)]

# LIBRARIES
set_thread_count $::env(NUM_CORES)
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# Scan flops are swapped in after the floorplan, so none is chosen here. Enable flops would
# become slow scan twins, and latches have none.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
}

# REGISTERS
# Every register of the source keeps a flop of its own name and polarity, so the register-based
# checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN) {*}$rtl
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated through their wrapper; an always-enabled one is still kept.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $stages
report_results
report_cell_usage > $netlist.cells
report_checks -path_count 20 > $netlist.paths
write_netlist $netlist
