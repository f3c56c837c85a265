# Top detailed placement hook

# Repair setup on the legal placement
# The bounds from rst_n to the slices' gated read-port outputs and synchronizers are set_max_delay
# paths, which repair_timing honours along with the clocked ones. Hold waits for the clock tree,
# since the clocks are still ideal here.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# Report the placed timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_5_top_setup.rpt
report_checks -from [get_ports rst_n] -path_delay max -group_path_count 8 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_5_top_reset.rpt

# Check the scan chains again, past the repair buffers
source [file dirname [info script]]/../common/scan_stitch_domains.tcl
scan_check_domains $::env(TOP_SCAN_CHAINS)

# Attach the repair buffers to the supplies and check the placement
source [file dirname [info script]]/place_check.tcl
