# Hold ECO detailed routing

# Load the restart point in a session that never extracts
# Every wire kept from the swapped database must reach the router as that router wrote it, so
# nothing here calls extract_parasitics (see eco_hold_extract.tcl).
source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_hold_placed.odb 5_6_eco_hold_placed.sdc
set block [ord::get_db_block]

# Count the nets still to route
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr unrouted
}
puts "ECO hold route: $unrouted nets to route, the rest keep their wires"

# Route in detail
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_hold_maze.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "ECO hold route: the design has unrouted nets after detailed routing"
}

# Stop on any violation the router left
set stream [open $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  error "ECO hold route: $violations routing violations left, see 5_6_eco_hold_drc.rpt"
}
puts "ECO hold route: no routing violations left"

# Fill and connect again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
