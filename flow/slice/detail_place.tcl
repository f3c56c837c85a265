# Slice detailed placement hook

# Repair setup on the legal placement
# The port budgets leave 150 ps for rst_n to rd_ready and rd_rvalid, which needs sized drivers
# across the slice. Hold waits for the clock tree, since the clocks are still ideal here.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# Report the placed timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_5_slice_setup.rpt

# Attach the repair buffers to the supplies
global_connect

# Stop the flow on a constraint, macro or supply fault
set check_rails 1
source [file dirname [info script]]/../common/check_placed.tcl
