# Hold and electrical ECO

source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swapped.odb 5_5_eco_swapped.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set delay_cell $::env(ECO_DELAY_CELL)
set port_buffer_cell $::env(ECO_PORT_BUFFER_CELL)

# Record every instance's place and cell, and every net's pins
proc eco_hold_snapshot {} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

proc eco_hold_wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

# Read the constraints on the extracted wires
# The SPEF comes from the extraction session (eco_hold_extract.tcl), because extracting here would
# rewrite the wires that this session writes out. The placement estimate is the resizer's source for
# the nets that it changes; every other net keeps its extracted parasitics. The SPEF is read again
# after the constraints, since the timer keeps each net's reduced model from the first arrival that
# a constraint asks for.
set spef $::env(RESULTS_DIR)/5_6_eco_hold_before.spef
if {![file readable $spef]} {
  error "ECO hold: $spef is missing"
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
# Constraints that only the repair reads, where ECO_SDC_REPAIR names them (the top's port_hold.tcl)
if {[info exists ::env(ECO_SDC_REPAIR)] && $::env(ECO_SDC_REPAIR) ne ""} {
  source $::env(ECO_SDC_REPAIR)
}
# The functional mode keeps scan_en free only so that its shift paths get hold repair; it
# switches only in shift mode, whose own constraints time it
set_false_path -setup -from [get_ports $::env(ECO_SETUP_FREE_FROM)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
eco_hold_report before

# Take the fillers out and start the incremental global route
remove_fillers
lassign [eco_hold_snapshot] instances_before nets_before
set wired_before [eco_hold_wired_nets]
set_global_routing_layer_adjustment {*}$::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental -allow_congestion

# Centre the named cells on a supply strap, where ECO_STRAP_CELLS is set (eco_strap_move.tcl)
set ::eco_free_instances [dict create]
set ::eco_strap_moved {}
if {[info exists ::env(ECO_STRAP_CELLS)] && $::env(ECO_STRAP_CELLS) ne ""} {
  source [file join [file dirname [info script]] eco_strap_move.tcl]
}

# Repair slew, capacitance and fanout on the extracted wires, where ECO_REPAIR_DESIGN is 1
# It runs before any cell is added: after the hold buffers, on top run 23's trial, it stopped with
# RSZ-0074 on a net that a hold buffer had split and the incremental global route had not yet
# routed. The buffers that it adds are placed on the estimate of their new wires. On slice run 15
# its 14 cells took the slow corner's setup from +8.8 ps to -26.9 ps once routed, through a BUFx16f
# on a 15-load net in u_writer whose routed wire gave 754 ps of slew at its far end, and it left
# 163 slew misses against 238 before, so the slice leaves it off.
# Some repair_design runs first in any case: the resizer takes the netlist changes that follow (its
# own, and the edits made here through the database) into its parasitics state only once it has
# run. Without it, on slice run 24's database, the first timing query after eco_slew.tcl's sizing
# stopped with EST-0104 ("inconsistent parasitics state"), and on the top the repair after the pad
# trim's edits did. Where ECO_REPAIR_DESIGN is 0 and the slew stage is on, it runs with the
# design's slew limit lifted, so that only the cells' own Liberty limits are repaired (on slice run
# 24's swapped database: 3 nets, one buffer); the SDC's slew limit is then set again. With both off
# (the slice), the hold repair is the session's first edit, as on slice run 24.
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -verbose
  puts "ECO hold: [expr {[llength [$block getInsts]] - [dict size $instances_before]}] cells added by repair_design"
} elseif {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR)} {
  set ::eco_slew_procs_only 1
  source [file join [file dirname [info script]] eco_slew.tcl]
  unset ::eco_slew_procs_only
  set_max_transition 100000 [current_design]
  repair_design -verbose
  set_max_transition [eco_slew_limit $::env(ECO_SDC)] [current_design]
  puts "ECO hold: [expr {[llength [$block getInsts]] - [dict size $instances_before]}] cells added by repair_design\
    to the cells' own limits (ECO_REPAIR_DESIGN=0)"
} else {
  puts "ECO hold: no slew repair (ECO_REPAIR_DESIGN=0)"
}

# Trim clock pads on the extracted wires, where ECO_CLOCK_PADS names a script (the top's
# flow/top/eco_clock_pads.tcl), before any repair sees the clock
if {[info exists ::env(ECO_CLOCK_PADS)] && $::env(ECO_CLOCK_PADS) ne ""} {
  source $::env(ECO_CLOCK_PADS)
  eco_hold_report pads
}


# Repair slew net by net at each miss's driver, where ECO_SLEW_REPAIR is 1 (eco_slew.tcl)
if {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR)} {
  source [file join [file dirname [info script]] eco_slew.tcl]
  eco_hold_report slew
}

# Clock buffers sized up where their sinks' slew is over ECO_CLOCK_SLEW ps (eco_clock_slew.tcl)
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) > 0} {
  source [file join [file dirname [info script]] eco_clock_slew.tcl]
}

# Repeaters on the long wires of short setup paths, where ECO_REPEATER_LENGTH is above 0 (eco_repeaters.tcl)
if {[info exists ::env(ECO_REPEATER_LENGTH)] && $::env(ECO_REPEATER_LENGTH) > 0} {
  source [file join [file dirname [info script]] eco_repeaters.tcl]
  eco_hold_report repeated
}

# Buffer the scan outputs that logic drives straight
# Sign-off wants a buffer at each output that switches; the flow placed none on the chains' ends.
# Only the port goes behind the buffer, so the driver's functional loads keep their timing. The
# buffer goes beside its driver, since the banks fill the strip under the north edge.
set port_buffers 0
set buffered_ports [expr {$::env(ECO_BUFFERED_PORTS) eq "" ? {} : [get_ports $::env(ECO_BUFFERED_PORTS)]}]
foreach port $buffered_ports {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    error "ECO hold: $name has no driver"
  }
  if {[string match BUF* [[$driver getMaster] getName]]} continue
  set location [$driver getLocation]
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name eco_port_buffer_[incr port_buffers] -net_name eco_port_net
  set port_net [[$block findBTerm $name] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "ECO hold: the buffer on $name drives [llength [$port_net getITerms]] cell pins"
  }
  puts "ECO hold: port buffer on $name, driven by [$driver getName] ([[$driver getMaster] getName]),\
    [expr {[llength [$net getITerms]] - 2}] functional loads left on the driver"
}

# Repair setup by sizing up and swapping pins, where ECO_SETUP_SIZING is 1
# The threshold-swap ECO before this stage keeps every outline; a path whose cells are all SLVT
# already is left to this one. On top run 23 the swaps left -7.9 ps at SS on the enable of
# u_staging's clock gate, every cell on the path SLVT. A resized cell is legalized and its nets
# routed again below, as a hold buffer's are. Its margin is ECO_SIZING_MARGIN: on top run 23's trial
# a margin of 5 ps left +5.4 ps on the estimate and -4.1 ps once routed, on the carry chain into
# u_registers.line_count[31].
if {[info exists ::env(ECO_SETUP_SIZING)] && $::env(ECO_SETUP_SIZING)} {
  repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -setup_margin $::env(ECO_SIZING_MARGIN) \
    -repair_tns 100 -verbose
  eco_hold_report sized
}

# Repair hold at every corner, keeping setup within its margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent 5 -verbose

# Mend what the repair left with a delay cell on the short path's last pin whose setup has room
# The repair stops at an endpoint whose own setup binds (RSZ-0064), while a pin further back on the
# short path can often take the delay. The setup room asked for is three times the hold deficit,
# since the cell is slower at the slow corner than at the fast one. A path object is valid only until
# the next timing query or netlist change, so the short paths are first read into names and numbers,
# the setup at their pins is found next, and the cells are inserted last.
set delay_cells 0
set mended [dict create]
set short_paths {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin * 1e-12}] \
  -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[dict exists $mended $endpoint]} continue
  dict set mended $endpoint 1
  set inputs {}
  foreach point [lrange [lreverse [get_property $path points]] 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} { lappend inputs [get_full_name $pin] }
  }
  lappend short_paths [list $endpoint [$path slack] $inputs]
}
set chosen_pins {}
foreach short_path $short_paths {
  lassign $short_path endpoint hold_slack inputs
  set deficit [expr {$hold_margin * 1e-12 - $hold_slack}]
  set chosen ""
  foreach name $inputs {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "ECO hold: pin $name of the short path to $endpoint not found" }
    set setup_path [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    set setup_slack [expr {[llength $setup_path] ? [[lindex $setup_path 0] slack] : 1.0}]
    if {$setup_slack > $setup_margin * 1e-12 + 3 * $deficit} {
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    puts "ECO hold: no place for a delay cell before $endpoint, hold slack [sta::format_time $hold_slack 2] ps"
    continue
  }
  if {[lsearch -exact -index 0 $chosen_pins $chosen] >= 0} continue
  lappend chosen_pins [list $chosen $endpoint $hold_slack $setup_slack]
}
foreach entry $chosen_pins {
  lassign $entry chosen endpoint hold_slack setup_slack
  # The database's name of a pin can differ from the timer's (escaped brackets), so convert the pin
  set iterm [sta::sta_to_db_pin [get_pins $chosen]]
  if {$iterm eq "NULL" || $iterm eq ""} { error "ECO hold: pin $chosen not found in the database" }
  set location [$iterm getAvgXY]
  insert_buffer -buffer_cell $delay_cell -load_pins $chosen \
    -location [list [expr {[lindex $location 1] / 1000.0}] [expr {[lindex $location 2] / 1000.0}]] \
    -buffer_name eco_delay_[incr delay_cells] -net_name eco_delay_net
  puts "ECO hold: delay cell before $chosen for $endpoint, hold slack [sta::format_time $hold_slack 2] ps,\
    setup slack there [sta::format_time $setup_slack 2] ps"
}
puts "ECO hold: $delay_cells delay cells for leftover endpoints"

# Put each new hold buffer beside its load, where ECO_HOLD_AT_LOAD (um) is above 0
# The repair drops a hold buffer at its driver, and the buffer then drives the whole wire on to the
# load. On slice run 24a two HB4xp67 beside u_banks/data[232] and data[235] drove 39 and 49 fF of
# routed wire to inverters at bank 1's write-data pins, 1,184 ps of slew, and setup fell to
# -321 ps at SS. A buffer with one load that stands further than ECO_HOLD_AT_LOAD um from it moves to
# the load, so that the original driver keeps the long wire and the delay cell drives a short one.
# Chains move from their end back, a pass at a time; legalization below finds the free sites.
if {[info exists ::env(ECO_HOLD_AT_LOAD)] && $::env(ECO_HOLD_AT_LOAD) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_HOLD_AT_LOAD) * $dbu}]
  set moved_to_load 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
      if {[dict exists $instances_before [$inst getName]]} continue
      # Only the hold repair's buffers and the delay cells above, not the repeaters or port buffers
      if {![regexp {(^|/)(hold[0-9]+|eco_delay_[0-9]+)$} [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      set out ""
      set in ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out $iterm } elseif {[$iterm isInputSignal]} { set in $iterm }
      }
      if {$out eq "" || $in eq "" || [$out getNet] eq "NULL"} continue
      set loads {}
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || [llength [[$out getNet] getBTerms]] > 0} continue
      lassign [[lindex $loads 0] getAvgXY] ok lx ly
      lassign [$out getAvgXY] ok2 ox oy
      if {!$ok || !$ok2} continue
      if {abs($lx - $ox) + abs($ly - $oy) <= $reach} continue
      set box [$inst getBBox]
      $inst setLocation [expr {round($lx - [$box getDX] / 2.0)}] [expr {round($ly - [$box getDY] / 2.0)}]
      incr moved_now
      if {$pass == 1} {
        puts "ECO hold: [$inst getName] ([$master getName]) moved beside its load\
          [[[lindex $loads 0] getInst] getName], [format %.1f [expr {(abs($lx - $ox) + abs($ly - $oy)) / double($dbu)}]] um away"
      }
    }
    incr moved_to_load $moved_now
    if {$moved_now == 0} break
  }
  puts "ECO hold: $moved_to_load moves of new buffers to their loads (over $::env(ECO_HOLD_AT_LOAD) um)"
}

# Repair slew again at each miss's driver once the hold buffers stand, where ECO_SLEW_AFTER_HOLD is 1
# A hold buffer moved beside its far load leaves the long wire to its driver: on slice run 24 the
# flops u_banks/address[25] and u_banks/data[232] (SDFHx1) drove such wires to hold buffers at
# bank 1, and sign-off read up to 528 ps of slew at the buffers' inputs. The pass is the one above
# (eco_slew.tcl) on the placement estimate of the new nets: such a driver gets a buffer beside it.
if {[info exists ::env(ECO_SLEW_AFTER_HOLD)] && $::env(ECO_SLEW_AFTER_HOLD)} {
  set ::eco_slew_procs_only 1
  source [file join [file dirname [info script]] eco_slew.tcl]
  unset ::eco_slew_procs_only
  eco_slew_repair _after_hold
}
eco_hold_report repaired

# Legalize only the new and resized cells: lock every cell that kept its place and cell
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} continue
  if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [dict get $instances_before $name]} continue
  if {[dict exists $::eco_free_instances $name]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The cells moved onto a strap stay where they were put, and their free neighbours move aside
foreach inst $::eco_strap_moved {
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or whose cells moved or changed, and take their wires off
lassign [eco_hold_snapshot] instances_after nets_after
set changed_instances {}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    lappend changed_instances $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# Take off the wires of every cell that abuts a changed one too
# The router stops with DRT-1231 on a neighbour's pin whose access its old wire no longer has
# once a new cell stands beside it (u_banks/data[321] SI on the slice, after 263 hold buffers).
set reach [expr {round($::env(ECO_NEIGHBOUR_REACH) * [$block getDbUnitsPerMicron])}]
set changed_boxes {}
foreach name $changed_instances {
  set box [[$block findInst $name] getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  set near 0
  foreach changed $changed_boxes {
    lassign $changed x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] 1
    incr neighbour_nets
  }
}
puts "ECO hold: $neighbour_nets nets of the changed cells' neighbours taken off as well"

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO hold: [llength $changed_instances] cells new, moved or resized; [dict size $touched] nets touched,\
  $destroyed wires taken off here; nets with wires $wired_before before, [eco_hold_wired_nets] now"

# Route the touched nets globally
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided] > 0} {
  error "ECO hold: [llength $unguided] unrouted nets have no guides: [lrange $unguided 0 9]"
}
puts "ECO hold: every unrouted net has guides"

# Write the restart point for the routing session
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_hold_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_hold_placed.sdc
