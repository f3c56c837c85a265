# Threshold touch-up on the hold ECO's routed database: apply the swaps
#
# The swaps that eco_touch.tcl chose (5_9_eco_touch_swaps.txt) are applied to the hold ECO's
# database (5_8_eco_held.odb) by odb alone, with no router or resizer started, so every wire stays.
# The session checks each swap's outline and the count of nets with wires, writes 5_route.odb for
# the final stage, and reports the timing on its own extraction.

source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco_held.odb 5_route.sdc
source [file dirname [info script]]/eco_common.tcl
set block [ord::get_db_block]

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

set routed_before [routed_nets]
set swaps $::env(RESULTS_DIR)/5_9_eco_touch_swaps.txt
if {![file readable $swaps]} { error "ECO touch apply: $swaps is missing" }
set stream [open $swaps]
set count 0
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "ECO touch apply: cannot read the swap '$line'" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO touch apply: $name would change from [$old getName] to $master_name, which has another outline"
  }
  if {![$inst swapMaster $master]} { error "ECO touch apply: swapMaster failed on $name" }
  incr count
}
close $stream
set routed_after [routed_nets]
puts "ECO touch apply: $count cells swapped; nets with wires $routed_before before, $routed_after after"
if {$routed_after != $routed_before} {
  error "ECO touch apply: the swaps took wires off [expr {$routed_before - $routed_after}] nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Judge the result on its own extraction, as the hold ECO's report does
define_process_corner -ext_model_index 0 X
eco_constraints 5_9_eco_touch_after
set_propagated_clock [all_clocks]
eco_hold_report touch_after
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
