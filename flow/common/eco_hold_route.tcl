# Hold ECO detailed routing

# Load the restart point in a session that never extracts
# Every wire kept from the swapped database must reach the router as that router wrote it, so
# nothing here calls extract_parasitics (see eco_hold_extract.tcl).
source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_hold_placed.odb 5_6_eco_hold_placed.sdc
set block [ord::get_db_block]

# Take the wires off every net of each cell whose pin stopped an earlier attempt with DRT-1231
# (eco_hold_route.sh lists those pins), and of every cell that stands as that one does under the M5
# supply straps: the same master and orientation at the same offset from its nearest VDD strap.
# On the slice both pins that stopped the router were the SI pins of SDFHx1 cells flipped about x,
# 0.654 um west of a strap's centre line, whose via stack down to the rails covers the pin; a net
# the ECO did not touch kept its old wire to such a pin, and once the router ripped that wire up it
# found no access point for it. Every net keeps its guides from the ECO's global route.
set retouch $::env(RESULTS_DIR)/5_7_eco_hold_retouch.txt
if {[file exists $retouch]} {
  set straps {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set straps [lsort -integer -unique $straps]
  if {![llength $straps]} { error "ECO hold route: no M5 VDD straps found" }
  proc eco_strap_offset {inst straps} {
    set x [lindex [$inst getLocation] 0]
    set best ""
    foreach centre $straps {
      if {$best eq "" || abs($x - $centre) < abs($best)} { set best [expr {$x - $centre}] }
    }
    return $best
  }
  set stream [open $retouch]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  set classes [dict create]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "ECO hold route: no cell for the pin $pin in $retouch" }
    set class [list [[$inst getMaster] getName] [$inst getOrient] [eco_strap_offset $inst $straps]]
    dict set classes $class $pin
    puts "ECO hold route: $pin stopped an earlier attempt; its cell's class is $class"
  }
  set cells 0
  set nets 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    dict for {class pin} $classes {
      if {[lindex $class 0] eq $master && [lindex $class 1] eq [$inst getOrient]} { set match 1 }
    }
    if {!$match} continue
    if {![dict exists $classes [list $master [$inst getOrient] [eco_strap_offset $inst $straps]]]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getGuides]] == 0} { error "ECO hold route: [$net getName] has no guides" }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
  }
  puts "ECO hold route: $cells cells in [dict size $classes] classes under the straps, $nets more wires taken off"
}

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
