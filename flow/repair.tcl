# SETUP REPAIR
# After the stock electrical repair, and before legalization.
repair_timing_helper -setup
report_tns
report_wns
