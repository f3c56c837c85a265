# Slice detailed placement hook

# Report the placed timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_5_slice_setup.rpt

# Attach the repair buffers to the supplies
global_connect

# Stop the flow on a constraint, macro or supply fault
set check_rails 1
source [file dirname [info script]]/../common/check_placed.tcl
