# HAND-OFF VIEWS
# One session for each corner, so that a timing view holds only its own corner's delays.
# CORNER is slow or fast; the slow session also writes the netlist and the abstract LEF.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)

# The views are written without the SDC's driving cell, which a timing model would otherwise
# count into every input arc.
set ::handoff_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(OUT)/vfe_$::env(CORNER).spef
read_spef $::env(OUT)/vfe_$::env(CORNER).spef

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vfe_$::env(CORNER) $::env(OUT)/vfe_$::env(CORNER).lib

# NETLIST AND ABSTRACT
if {$::env(CORNER) eq "slow"} {
  # fill, decap and taps have no signal pins; antenna diodes stay
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT)/vfe.v
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/vfe.lef
}
