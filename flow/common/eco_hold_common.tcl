# Hold ECO settings and reports

# Add the typical corner, which sign-off times besides the slow and fast ones
# The typical corner has its own hold misses (12 endpoints at -11.2 ps on slice run 12), which a
# repair at the slow and fast corners alone does not see.
# At the top, the slice's typical view takes the place of its slow one.
set ::env(CORNERS) "slow typical fast"
set typical_libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
if {[info exists ::env(ECO_SLICE_TYPICAL_LIB)]} {
  set slow_index [lsearch -exact $typical_libs $::env(SLICE_LIB)]
  if {$slow_index < 0} { error "ECO hold: $::env(SLICE_LIB) is not among the additional libraries" }
  set typical_libs [lreplace $typical_libs $slow_index $slow_index $::env(ECO_SLICE_TYPICAL_LIB)]
}
set ::env(TYPICAL_LIB_FILES) $typical_libs

# Slack, endpoint count and total per corner, and the electrical misses
proc eco_hold_report {name} {
  foreach corner $::env(CORNERS) {
    foreach {delay check} {min hold max setup} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set endpoints [dict create]
      foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [$path slack]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
          dict set endpoints $pin $slack
        }
      }
      set total 0.0
      foreach slack [dict values $endpoints] {
        set total [expr {$total + $slack}]
      }
      set worst_slack 1.0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst_slack [expr {min($worst_slack, [$path slack])}]
      }
      puts [format "ECO hold %s: %-7s %-5s worst %s ps, %d endpoints below 0, TNS %.2f ps" \
        $name $corner $check [sta::format_time $worst_slack 2] [dict size $endpoints] \
        [sta::format_time $total 2]]
    }
  }
  puts "ECO hold $name: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance misses"
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_6_eco_hold_${name}_hold.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_6_eco_hold_${name}_setup.rpt
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/5_6_eco_hold_${name}_electrical.rpt
}
