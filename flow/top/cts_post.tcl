# Top clock tree, after the tree is built

# Port budgets now count from the built tree's mean arrival: read the constraints again
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

# Hang the register files' clock pins on the register tree beside its nearest leaves
clock_files_attach $::env(TOP_FILE_CLOCK_BUFFER)

# A buffer of their own for far registers on inner nodes, and the tree's nodes whose loads see a
# slow edge sized up (clock_tree_slew.tcl)
source [file dirname [info script]]/clock_tree_slew.tcl

# Late register files fed one level up the tree
clock_files_balance $::env(TOP_FILE_CLOCK_LATE)

# A node's far loads regrouped under a buffer of their own (clock_tree_groups.tcl)
source [file dirname [info script]]/clock_tree_groups.tcl

# Supply drop: centre the register files' clock buffers on the nearest M5 VDD strap
# Top run 29 peaked at 1.642% on VDD, against 1.6%, at the clock buffer of a register file's read
# clock, which the ECO had sized to BUFx12f with the other 17: each drew 22 to 31 uW, and stood
# beside its file's clock pin wherever that fell between the straps, 5.4 um apart, so its current
# ran up to 2.7 um along the M1 and M2 rails. Here they stand on a strap before any wire is routed,
# as the slice's station roots do on VSS, and stay locked through this stage's legalizations.
# The buffers stand beside their pins until legalization, where no row may reach (a file's clock pins
# lie on its west edge, inside its halo), so each first takes the place in a row nearest it, counted
# in both directions, that no other file's buffer takes within 3 um: a file's read and write clock
# buffers start side by side, and would otherwise end on one strap in one row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taken {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clock_file_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    lappend candidates [list $row [expr {abs([$box yMin] - $y) + abs($row_x - $x)}] [$box yMin] $row_x]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate row distance row_y row_x
    set free 1
    foreach used $taken {
      lassign $used used_y used_x
      if {$used_y == $row_y && abs($used_x - $row_x) < 3 * $dbu} { set free 0; break }
    }
    if {$free} { set chosen $candidate; break }
  }
  if {$chosen eq ""} { error "Clock: no free row for [$inst getName]" }
  lassign $chosen row distance row_y row_x
  if {$distance > 10 * $dbu} {
    error "Clock: the nearest free row place for [$inst getName] lies [expr {$distance / double($dbu)}] um from it"
  }
  lappend taken [list $row_y $row_x]
  $inst setOrient [$row getOrient]
  $inst setLocation $row_x $row_y
  puts "Clock: [$inst getName] to ([expr {$row_x / double($dbu)}], [expr {$row_y / double($dbu)}]),\
    [expr {$distance / double($dbu)}] um from its first place"
}
set ::env(ECO_STRAP_CELLS) {clock_file_*}
set ::env(ECO_STRAP_NET) VDD
set ::env(ECO_STRAP_LAYER) M5
set ::env(ECO_STRAP_WINDOW) 2
source [file dirname [info script]]/../common/eco_strap_move.tcl
if {[llength [get_cells -quiet clock_file_*]] == 0} { error "Clock: no register file clock buffer found" }
foreach inst $::eco_strap_moved { $inst setPlacementStatus LOCKED }

# Feed each slice from its trunk buffer, early by the mean latency of the slice's own tree
set slice_latency [lindex [dict get [clock_slice_latency $::env(TOP_SLICE_LATENCY_SLOW)] registers] 2]
clock_taps_trim $::env(TOP_TAP_BUFFER) $slice_latency
detailed_placement
estimate_parasitics -placement

# Read the constraints again, since the port budgets' reference registers moved with the padding
source $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

# Leave scan_en out of setup repair in this mode
# The functional mode keeps scan_en free so that the shift paths get hold repair. At half a period
# on the tree's mean arrival it cannot reach the clock gates' SE pins, which see the clock some
# 250 ps before the registers do, nor the pclk registers within the crossing bound, so its setup
# paths are left to the shift mode, in which it switches.
set_false_path -setup -from [get_ports scan_en]

# Repair setup, then hold if enabled, on the built tree at both corners, and legalize
# Every scan flop's SI hangs straight on its neighbour's QN, and most of those hops need a hold
# buffer at the fast corner, which is more than the default budget of a fifth of the instances.
repair_timing_helper -setup
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
}
detailed_placement
check_placement -verbose
foreach inst $::eco_strap_moved { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# Report the tree and the timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_top_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_top_hold.rpt
global_connect

# Report insertion delay and skew over both levels
clock_report $::env(REPORTS_DIR)/4_top_clock.rpt
