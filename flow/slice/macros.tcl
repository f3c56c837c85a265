# Scratchpad placement

# Find the five banks by their index in the bank array
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    error "Macros: [$inst getName] is not a scratchpad bank"
  }
  dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4}} {
  error "Macros: expected banks 0 to 4, found [lsort [dict keys $banks]]"
}

# Stand the row just under the north edge and against the east edge of the core, on the M4 track pitch
# Bank 4 faces its pins west to the pipeline, and the value banks face each other in pairs across a
# channel of 8.64 um (160 sites), so that each channel holds the port registers of two banks.
# The row stands 0.9 um below the north edge, because the read-data pins stand there over the banks:
# flush with the edge, the wires reached them on M5 and M6 alone, and 79 violations stayed there
# after 40 iterations of detailed routing.
set core [$block getCoreArea]
set grid [expr {8 * 0.054}]
set pin_pitch 0.048
set macro_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set channel 8.64
set north_clearance 0.9
set top [expr {floor(([$core yMax] / double($dbu) - $macro_height - $north_clearance) / $pin_pitch) * $pin_pitch}]
set east [expr {floor(([$core xMax] / double($dbu) - $macro_width) / $grid) * $grid}]
set row {
  3 R0 0
  2 MY 1
  1 R0 1
  0 MY 2
  4 R0 2
}
set step 0
foreach {bank orientation channels} $row {
  set x [expr {$east - $step * $macro_width - $channels * $channel}]
  place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $top] -orientation $orientation
  [dict get $banks $bank] setPlacementStatus FIRM
  puts [format "Macros: bank %d at (%.3f, %.3f) %s" $bank $x $top $orientation]
  incr step
}
