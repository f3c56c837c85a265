# Procedures shared by the ECO stage's sessions

# Extract the routed wires and read them at every corner
proc eco_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_report {name} {
  puts "ECO $name: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps"
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_4_eco_${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_4_eco_${name}_hold.rpt
}

# Read the constraints on the routed parasitics
# Port budgets count from the tree's mean arrival, so they are taken again on the routed tree. The
# parasitics are read once more after the constraints, since the timer keeps each net's reduced
# model from the first arrival that a constraint asks for.
proc eco_constraints {name} {
  eco_parasitics $name
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ECO_SDC)]
  if {[info exists ::env(ECO_SETUP_FREE_FROM)] && $::env(ECO_SETUP_FREE_FROM) ne ""} {
    # The functional mode keeps these ports free only so that their shift paths get hold repair;
    # they switch only in shift mode, whose own constraints time them
    set_false_path -setup -from [get_ports $::env(ECO_SETUP_FREE_FROM)]
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
