# Routing repair on the routed database: listed nets routed again away from a blocked box
#
# Sign-off's routing check can find a spacing or end-of-line fault that the detailed router's own
# check passed, beside a supply via stack. For each line of ECO_ROUTE_REPAIR (net, layer and a box
# in um; '#' starts a comment) this session takes the net's wire off, blocks the box on that layer
# for the routing, routes the net again on incremental global routes, and takes the blockages off
# before it writes the database. No cell moves; the router may route wires near the net again to
# clear what its own check finds there (on top run 34 it took four iterations, 15 minutes at 4
# threads). It reads and writes 5_route.odb, after the touch-up, and stops on an unreadable line, a
# missing net or layer, any violation that the router leaves, or a change in the count of routed
# nets.

source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set list_file $::env(ECO_ROUTE_REPAIR)
if {![file readable $list_file]} { error "Route repair: $list_file is missing" }
set stream [open $list_file]
set entries {}
foreach line [split [read $stream] \n] {
  regsub {#.*} $line {} line
  set line [string trim $line]
  if {$line eq ""} continue
  if {[llength $line] != 6} { error "Route repair: cannot read the line '$line' of $list_file" }
  lappend entries $line
}
close $stream
if {![llength $entries]} { error "Route repair: $list_file lists no net" }

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed_before [routed_nets]

global_route -start_incremental
set blockages {}
foreach entry $entries {
  lassign $entry net_name layer_name x1 y1 x2 y2
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "Route repair: no net $net_name" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "Route repair: no layer $layer_name" }
  if {[$net getWire] eq "NULL"} { error "Route repair: $net_name has no wire to take off" }
  odb::dbWire_destroy [$net getWire]
  lappend blockages [odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  puts "Route repair: $net_name taken off and routed again with $layer_name blocked over ($x1, $y1) to ($x2, $y2) um"
}
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_route_repair_drc.rpt -verbose 1
if {![design_is_routed]} { error "Route repair: the design has unrouted nets after detailed routing" }
set stream [open $::env(REPORTS_DIR)/5_9_route_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} { error "Route repair: $violations routing violations left, see 5_9_route_repair_drc.rpt" }

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set routed_after [routed_nets]
puts "Route repair: [llength $entries] nets routed again, no violation left; nets with wires $routed_before before, $routed_after after"
if {$routed_after != $routed_before} { error "Route repair: nets with wires went from $routed_before to $routed_after" }
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
