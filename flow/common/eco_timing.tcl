# Timing ECO on the routed database
#
# Global and detailed routing change the wires that the tree stage repaired on, and the routing
# stages run no repair of their own. This stage reads the routed and filled database, extracts its
# parasitics, reads the functional constraints again on them, and repairs setup and hold at both
# corners:
#   1. extract, read the constraints, read the parasitics again, report
#   2. remove the fillers, repair, legalize the new and resized cells with every other cell locked
#   3. destroy the wires of every net whose pins changed or moved, route them globally, then route
#      in detail; the detailed router has no incremental mode here and routes every net again
#   4. fill again, connect the supplies, extract and report, write 5_route.odb
# The full mode failed on slice run 10: the wires of the touched nets were already gone when the
# script came to destroy them, and detailed routing began with 1,577,869 violations and stopped
# with 'checkConnectivity break' (signal 11). Both levels use ECO_MODE=vt until that is resolved.
# With ECO_MODE=vt the stage repairs setup by threshold swaps alone, which keep every cell's
# outline and pins, so that placement and wires stay as they are and nothing is rerouted; hold is
# then left as it is.
# Settings (environment):
#   ECO_MODE             full (default) or vt
#   ECO_SDC              the functional constraints, read with the tree built
#   ECO_LAYER_ADJUSTMENT layers and derate for the incremental global route, as in the routing stage
#   ECO_SETUP_FREE_FROM  ports whose setup paths the flow leaves to another mode (may be empty)
#   SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN, CORNERS, RCX_RULES, FILL_CELLS from the flow

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

source [file dirname [info script]]/eco_common.tcl

eco_constraints 5_4_eco_before
eco_report before

# Record every instance's place and cell, and every net's pins
proc eco_snapshot {} {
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
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
if {$mode ni {full vt}} {
  error "ECO: unknown ECO_MODE $mode"
}
lassign [eco_snapshot] instances_before nets_before

# Threshold swaps alone: check that no cell moved, was added or removed, or changed its outline
if {$mode eq "vt"} {
  # A cell swap reports its nets to the global router, which crashes (signal 11 in addDirtyNet)
  # unless its incremental state is started; the global routes are not used after it
  global_route -start_incremental -allow_congestion
  # Keep the clock network's cells as the tree stage left them: on slice run 17 the swaps took the
  # clock entry buffer and u_station's clock gate to SLVT, which brought the station's registers
  # 34 ps earlier than on slice run 15 and its port register skew from 30.9 to 54.1 ps
  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [get_cells -quiet [$inst getName]]
      if {[llength $cell] != 1} { error "ECO: clock network cell [$inst getName] not found by the timer" }
      set_dont_touch $cell
      dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  puts "ECO: [dict size $clock_cells] clock network cells kept from the swaps"
  # The last-gasp phase resizes as well as swapping (INVx1 to INVx2 on slice run 11): skip it
  repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  dict for {name master} $clock_cells {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
      error "ECO: the threshold swap changed the clock network cell $name"
    }
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
      error "ECO: the threshold swap added $name"
    }
    lassign [dict get $instances_before $name] x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      error "ECO: the threshold swap moved $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
      if {[[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
        error "ECO: $name changed from $master to [[$inst getMaster] getName], which has another outline"
      }
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $instances_before]} {
    error "ECO: the threshold swap removed cells"
  }
  puts "ECO: $swapped cells swapped to another threshold"

  # Hold guard (ECO_HOLD_GUARD=1): the setup swaps make cells faster at every corner, and nothing in
  # the repair checks hold. On top run 14 they took the worst hold slack from -34.2 to -85.1 ps at
  # FF. Swap back every swapped cell on a data path that misses hold, round by round, since each
  # swap back can make another path the worst into its endpoint.
  if {[info exists ::env(ECO_HOLD_GUARD)] && $::env(ECO_HOLD_GUARD)} {
    set reverted 0
    for {set round 1} {$round <= 20} {incr round} {
      set undone 0
      foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell eq ""} continue
          set inst [$block findInst [get_full_name $cell]]
          if {$inst eq "NULL"} continue
          set name [$inst getName]
          set master [lindex [dict get $instances_before $name] 2]
          if {$master eq [[$inst getMaster] getName]} continue
          if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
            error "ECO: cannot swap $name back to $master"
          }
          incr undone
        }
      }
      puts "ECO hold guard: round $round, $undone swaps undone on paths that miss hold"
      incr reverted $undone
      if {!$undone} break
    }
    if {$undone} {
      error "ECO hold guard: swaps still undone after 20 rounds"
    }
    puts "ECO hold guard: $reverted of $swapped swaps undone"
    eco_report guarded
  }

  # Write the swaps for a session of their own to apply
  # Here the global router's incremental state has taken the wires off every net of a swapped cell
  # (234 nets on slice run 10), so this session writes no database.
  set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex [dict get $instances_before $name] 2] ne [[$inst getMaster] getName]} {
      puts $stream [list $name [[$inst getMaster] getName]]
    }
  }
  close $stream
  exit
}

# A full repair: setup and hold, legalization and rerouting of the touched nets
if {$mode eq "full"} {
  remove_fillers

  # Repair on the extracted wires, with the flow's margins
  # The incremental global route gives new guides to the nets that the repair touches only.
  set_global_routing_layer_adjustment {*}$::env(ECO_LAYER_ADJUSTMENT)
  global_route -start_incremental -allow_congestion
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -max_buffer_percent 10 -verbose

  # Legalize only the new and resized cells: lock every cell that kept its place and cell
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} continue
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [dict get $instances_before $name]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets whose pins changed, or whose cells moved or changed
  lassign [eco_snapshot] instances_after nets_after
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
  puts "ECO: [llength $changed_instances] instances new, moved or resized; [dict size $touched] nets touched,\
    $destroyed wires removed"

  # Reroute the touched nets
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets after detailed routing"
  }

  # Fill and connect again
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Judge the result on its own extraction
eco_parasitics 5_4_eco_after
eco_report after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
