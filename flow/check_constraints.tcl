# CONSTRAINT CHECK
# An unclocked register, an unconstrained endpoint, a port without a delay or a loop stops the flow.
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set found [open $report]
set text [read $found]
close $found
if {[string trim $text] ne ""} {
  puts $text
  error "constraints: check_setup found gaps, see $report"
}
