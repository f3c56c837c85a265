# Apply the ECO's threshold swaps to the routed database, in a session of their own
#
# The ECO's own session (eco_timing.tcl, ECO_MODE=vt) chooses the swaps and writes them to
# 5_4_eco_swaps.txt. Here they are applied by odb alone, with no router or resizer started, so that
# every wire stays. The session counts the nets with wires before and after, checks that each swap
# keeps the cell's outline, writes 5_route.odb, and reports the timing on its own extraction.

if {![info exists ::env(ECO_MODE)] || $::env(ECO_MODE) ne "vt"} {
  puts "ECO apply: nothing to apply, the full ECO writes its own database"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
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
set swaps $::env(RESULTS_DIR)/5_4_eco_swaps.txt
if {![file readable $swaps]} {
  error "ECO apply: $swaps is missing"
}
set stream [open $swaps]
set count 0
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO apply: cannot read the swap '$line'"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO apply: $name would change from [$old getName] to $master_name, which has another outline"
  }
  if {![$inst swapMaster $master]} {
    error "ECO apply: swapMaster failed on $name"
  }
  incr count
}
close $stream
set routed_after [routed_nets]
puts "ECO apply: $count cells swapped; nets with wires $routed_before before, $routed_after after"
if {$routed_after != $routed_before} {
  error "ECO apply: the swaps took wires off [expr {$routed_before - $routed_after}] nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Judge the result on its own extraction
define_process_corner -ext_model_index 0 X
eco_constraints 5_4_eco_after
eco_report after
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
