# Threshold touch-up on the hold ECO's routed database: choose the swaps
#
# The hold ECO routes its new cells and the nets round them again, and setup can come out a little
# under its estimate: on top run 32 its own extraction read -0.02 ps at SS after routing, on
# desc_data[99] into u_contexts.g_context[6].fields[99], where it had kept +5.2 ps before routing.
# This session reads the database that the hold ECO wrote (5_8_eco_held.odb, kept by the ECO's
# recipe), extracts it, and swaps cells on the setup paths under ECO_TOUCH_MARGIN ps to a faster
# threshold, as the first ECO does (eco_timing.tcl, ECO_MODE=vt): the clock network's cells are
# kept, and a swap keeps every cell's outline, place and pins, so no wire changes. A swapped cell
# on a path that then misses hold at any corner is swapped back. Where ECO_SDC_REPAIR names more
# constraints for the repair (the top's port_hold.tcl), hold is judged with them, as the hold ECO
# judged it. The swaps go to 5_9_eco_touch_swaps.txt, which eco_touch_apply.tcl applies in a
# session of its own, since the swaps here take the wires off their nets.
# Then, where ECO_TOUCH_HOLD_TARGET is set, short paths get slower thresholds (below).
# Settings (environment): ECO_SDC, ECO_SETUP_FREE_FROM, ECO_SDC_REPAIR, ECO_TOUCH_MARGIN and
# ECO_TOUCH_HOLD_TARGET (ps)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco_held.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
source [file dirname [info script]]/eco_common.tcl

eco_constraints 5_9_eco_touch_before
if {[info exists ::env(ECO_SDC_REPAIR)] && $::env(ECO_SDC_REPAIR) ne ""} {
  source $::env(ECO_SDC_REPAIR)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_9_eco_touch_before.spef
  }
}
set_propagated_clock [all_clocks]
proc eco_touch_report {name} {
  puts "ECO touch $name: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 2] ps,\
    worst hold slack [sta::format_time [sta::worst_slack_cmd min] 2] ps"
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_9_eco_touch_${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/5_9_eco_touch_${name}_hold.rpt
}
eco_touch_report before

# Where ECO_TOUCH_GUARD_SDC is set, the hold guard below judges hold with that file sourced (the top's
# puts the sign-off constraints back where ECO_SDC_REPAIR asks more), and the hold step after it
# sources ECO_SDC_REPAIR again
proc eco_touch_guard_constraints {on} {
  if {![info exists ::env(ECO_TOUCH_GUARD_SDC)] || $::env(ECO_TOUCH_GUARD_SDC) eq ""} return
  if {$on} { source $::env(ECO_TOUCH_GUARD_SDC) } else { source $::env(ECO_SDC_REPAIR) }
}
eco_touch_guard_constraints 1
set hold_before [sta::worst_slack_cmd min]
eco_touch_guard_constraints 0

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# A cell swap reports its nets to the global router, which crashes unless its incremental state is
# started (eco_timing.tcl); the global routes are not used after it
global_route -start_incremental -allow_congestion
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} { error "ECO touch: clock network cell [$inst getName] not found by the timer" }
    set_dont_touch $cell
    dict set clock_cells [$inst getName] [[$inst getMaster] getName]
  }
}
puts "ECO touch: [dict size $clock_cells] clock network cells kept from the swaps"
repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $::env(ECO_TOUCH_MARGIN) -repair_tns 100 -verbose

# Check that the swaps kept every cell, place and outline, and count them
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} { error "ECO touch: the swaps added $name" }
  lassign [dict get $instances_before $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} { error "ECO touch: the swaps moved $name" }
  if {$master ne [[$inst getMaster] getName]} {
    if {[dict exists $clock_cells $name]} { error "ECO touch: the swaps changed the clock network cell $name" }
    if {[[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
      error "ECO touch: $name changed from $master to [[$inst getMaster] getName], which has another outline"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $instances_before]} { error "ECO touch: the swaps removed cells" }
puts "ECO touch: $swapped cells swapped to another threshold"

# Swap back every swapped cell on a path that misses hold, round by round
eco_touch_guard_constraints 1
# A path counts as missing when it is under 0 ps or under the worst hold slack found before the
# swaps (with the guard's constraints), whichever is lower.
set hold_floor [sta::time_sta_ui [expr {min(0.0, $hold_before)}]]
puts "ECO touch hold guard: paths under [format %.2f $hold_floor] ps count as missing hold"
set reverted 0
for {set round 1} {$round <= 20} {incr round} {
  set undone 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set master [lindex [dict get $instances_before [$inst getName]] 2]
      if {$master eq [[$inst getMaster] getName]} continue
      if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "ECO touch: cannot swap [$inst getName] back to $master"
      }
      incr undone
    }
  }
  puts "ECO touch hold guard: round $round, $undone swaps undone on paths that miss hold"
  incr reverted $undone
  if {!$undone} break
}
if {$undone} { error "ECO touch hold guard: swaps still undone after 20 rounds" }
eco_touch_guard_constraints 0

# Hold by slower thresholds, where ECO_TOUCH_HOLD_TARGET is above 0
# The hold ECO's repair leaves some endpoints under its margin, and the routing after it moves
# others. On top run 32 flat timing at FF missed by up to -17.2 ps at input paths into
# u_scoreboard.captured_data and u_contexts whose slack at the top alone was +12 to +16 ps at FF,
# with 150 to 270 ps of setup at SS. Each endpoint under ECO_TOUCH_HOLD_TARGET ps at any corner
# (with ECO_SDC_REPAIR's constraints, as above) has the cells of its worst hold path, from the
# endpoint back, swapped to a slower threshold (SLVT to LVT to RVT) while the endpoint is under the
# target; a swap is kept only while the worst setup slack stays at or above ECO_TOUCH_MARGIN ps, or
# neither the worst setup slack nor the setup TNS falls, so that no other endpoint is taken under 0 ps.
# Registers, macros and the clock network's cells are left as they are.
set hold_swaps 0
if {[info exists ::env(ECO_TOUCH_HOLD_TARGET)] && $::env(ECO_TOUCH_HOLD_TARGET) > 0} {
  set target [expr {$::env(ECO_TOUCH_HOLD_TARGET) * 1e-12}]
  set floor [expr {$::env(ECO_TOUCH_MARGIN) * 1e-12}]
  set order {SL L R}
  set short [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui $target] -group_path_count 2000 -endpoint_path_count 1]
  # Paths are read out at once: a swap updates the timing, and the path objects go stale with it
  set ends [lmap path $short {get_full_name [get_property $path endpoint]}]
  puts "ECO touch hold: [llength $ends] endpoints under $::env(ECO_TOUCH_HOLD_TARGET) ps"
  set endpoints_met 0
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
    set slack [$path slack]
    set names {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} { lappend names [get_full_name $cell] }
    }
    foreach name $names {
      if {$slack >= $target} break
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem vt]} continue
      foreach next [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
        set old [$inst getMaster]
        set candidate [[ord::get_db] findMaster ${stem}${next}]
        if {$candidate eq "NULL" || [$candidate getWidth] != [$old getWidth]} break
        set setup_before [sta::worst_slack_cmd max]
        set tns_before [sta::total_negative_slack_cmd max]
        if {![$inst swapMaster $candidate]} { error "ECO touch hold: cannot swap $name" }
        set setup_after [sta::worst_slack_cmd max]
        set tns_after [sta::total_negative_slack_cmd max]
        if {$setup_after < $floor && ($setup_after < $setup_before || $tns_after < $tns_before)} {
          $inst swapMaster $old
          break
        }
        incr hold_swaps
        set slack [[lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0] slack]
        if {$slack >= $target} break
      }
    }
    if {$slack >= $target} { incr endpoints_met }
  }
  puts "ECO touch hold: $hold_swaps cells swapped to a slower threshold, $endpoints_met of [llength $ends] endpoints brought to $::env(ECO_TOUCH_HOLD_TARGET) ps"
}
eco_touch_report swapped

set stream [open $::env(RESULTS_DIR)/5_9_eco_touch_swaps.txt w]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex [dict get $instances_before $name] 2] ne [[$inst getMaster] getName]} {
    puts $stream [list $name [[$inst getMaster] getName]]
    incr kept
  }
}
close $stream
puts "ECO touch: $kept cells on another threshold in all, $reverted setup swaps undone for hold, $hold_swaps hold swaps"
