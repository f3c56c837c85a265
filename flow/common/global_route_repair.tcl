# Repair on the global routes, before detailed routing
#
# The tree stage repairs setup and hold on placement estimates of the wires, and the routing
# stages of this flow skip the platform's repair (SKIP_INCREMENTAL_REPAIR). On slice run 10 hold then
# failed by 90 ps on the routed and extracted wires, across 1,722 scan inputs, and the ECO that
# inserts buffers after detailed routing failed in its rerouting. The global routes have the layers
# and detours that detailed routing follows (on the same slice database the tree stage's hold of
# +0.7 ps read -102.1 ps on them), so the repair runs on them and detailed routing then routes the
# new buffers with everything else.
#
# The repair reads the global routes' parasitics from a SPEF written from them, on top of placement
# estimates, so that it estimates the nets it changes from placement and never asks the router for
# them: with the global routes as its live source, the repair asks the router to route each new
# buffer where it first drops it, before legalization, and the router stops (DRT-0073, no access
# point, on a hold buffer of slice run 11). After legalization every net is routed globally again,
# with the stage's own arguments, which gives the new and moved cells' nets their guides.
# The router is called past the pre-route hook's wrapper (global_route_stock).

# Read the estimate's SPEF at each corner; estimate_parasitics writes one file a corner, with the
# corner's name before the extension, where several corners are defined
proc grt_read_estimate {spef} {
  set root [file rootname $spef]
  foreach name $::env(CORNERS) {
    set file ${root}_${name}.spef
    if {![file exists $file]} { set file $spef }
    if {![file exists $file]} { error "Global route repair: no estimate SPEF for corner $name" }
    read_spef -corner $name $file
  }
}

proc grt_repair_report {name} {
  puts "Global route $name: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps,\
    hold TNS [sta::format_time [sta::total_negative_slack_cmd min] 2] ps"
}

# sdc: the functional constraints, read again with the tree built; free_from: ports whose setup
# paths are left to the shift mode; prefix: the reports' file name prefix
proc grt_repair {sdc free_from prefix} {
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  if {$free_from ne ""} {
    # The functional mode keeps these ports free only so that their shift paths get hold repair
    set_false_path -setup -from [get_ports $free_from]
  }
  set spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
  estimate_parasitics -global_routing -spef_file $spef
  grt_repair_report "before repair"
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_1_${prefix}_hold_before.rpt

  set block [ord::get_db_block]
  set instances_before [llength [$block getInsts]]
  estimate_parasitics -placement
  foreach spef_file [glob $::env(RESULTS_DIR)/5_1_grt_estimate*.spef] {
    puts "Global route repair: parasitics from $spef_file"
  }
  grt_read_estimate $spef
  grt_repair_report "on the routes' parasitics"
  # Slew, capacitance and fanout first, as the platform's repair at this stage does: on slice run
  # 10 the routed wires left 535 pins over the slew limit, which the tree stage's estimate had met
  repair_design_helper
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -max_buffer_percent 20 -verbose
  detailed_placement
  check_placement -verbose
  ::global_route_stock {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  puts "Global route repair: [expr {[llength [$block getInsts]] - $instances_before}] cells added"

  estimate_parasitics -global_routing
  grt_repair_report "after repair"
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_1_${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_1_${prefix}_hold.rpt
  global_connect
}
