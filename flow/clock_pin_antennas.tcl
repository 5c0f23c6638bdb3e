# SRAM CLOCK PIN ANTENNAS, OPENROAD'S CHECK
# Run by OpenROAD on a DEF of the routed block, from clock_pin_diodes.tcl: the antenna check,
# with its full report, on every net into an SRAM clock pin, then on the whole block. The layout tool's own check credited the
# buffer's drain on u_acc1's clk0 net (limit 3,872), where OpenROAD's, which the sign-off runs,
# credited none (limit 400, ratio 2,556; run 22).
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set report [open $::env(CHECK_REPORT) w]
set nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    check_antennas -net $name -verbose -report_file $::env(CHECK_REPORT).net
    set found [open $::env(CHECK_REPORT).net]
    puts $report "Checked net: $name"
    puts -nonewline $report [read $found]
    close $found
    incr nets
  }
}
puts $report "Checked nets: $nets"
# The whole block as well: the router's antenna repair leaves clock nets alone, and a tap net
# broke the rule in the sign-off's check (run 22). Only violations are listed.
check_antennas -report_file $::env(CHECK_REPORT).all
set found [open $::env(CHECK_REPORT).all]
puts $report "Whole block:"
puts -nonewline $report [read $found]
close $found
puts $report "Whole block checked"
close $report
