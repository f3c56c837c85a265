# Top clock tree, after the tree is built

# Port budgets now count from the built tree's mean arrival: read the constraints again
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

# Hang the register files' clock pins on the register tree beside its nearest leaves
clock_files_attach $::env(TOP_FILE_CLOCK_BUFFER)

# Feed each slice from its trunk buffer, early by the mean latency of the slice's own tree
set slice_latency [lindex [dict get [clock_slice_latency $::env(TOP_SLICE_LATENCY_SLOW)] registers] 2]
clock_taps_trim $::env(TOP_TAP_BUFFER) $slice_latency
detailed_placement
estimate_parasitics -placement

# Read the constraints again, since the port budgets' reference registers moved with the padding
source $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

# Leave scan_en out of setup repair in this mode
# The functional mode keeps scan_en free so that the shift paths get hold repair. At half a period
# on the tree's mean arrival it cannot reach the clock gates' SE pins, which see the clock some
# 250 ps before the registers do, nor the pclk registers within the crossing bound, so its setup
# paths are left to the shift mode, in which it switches.
set_false_path -setup -from [get_ports scan_en]

# Repair setup, then hold if enabled, on the built tree at both corners, and legalize
# Every scan flop's SI hangs straight on its neighbour's QN, and most of those hops need a hold
# buffer at the fast corner, which is more than the default budget of a fifth of the instances.
repair_timing_helper -setup
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_top_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_top_hold.rpt
global_connect

# Report insertion delay and skew over both levels
clock_report $::env(REPORTS_DIR)/4_top_clock.rpt
