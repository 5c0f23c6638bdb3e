# GRID CHECK
# Every supply net must be one piece reaching the block pins, and no macro supply pin may be left
# off the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin {vccd1 vssd1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { error "grid: [$inst getName]/$pin is on no supply net" }
  }
}
