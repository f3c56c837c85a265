# Top global routing hook

# Repair setup and hold on the global routes, before detailed routing
source [file dirname [info script]]/../common/global_route_repair.tcl
grt_repair $::env(TOP_FUNC_SDC) scan_en top

# Report the timing and the clock on the routed estimate
source [file dirname [info script]]/clock_trunk.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/5_top_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/5_top_hold.rpt
clock_report $::env(REPORTS_DIR)/5_top_clock.rpt
