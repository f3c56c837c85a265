# Top clock tree, before the tree is built

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the register files' clock pins off the clock; they join the register tree after it is built
source [file dirname [info script]]/../common/macro_clock.tcl
macro_clock_detach rclk
set read_clocks $::macro_clock_pins
macro_clock_detach wclk
lappend ::macro_clock_pins {*}$read_clocks

# Move each clock gate to its registers, upsized to drive their tree
# The placer leaves a gate beside its enable logic. On top run 21 the context table's ICGx1 gates
# stood about 49 um from their trees' roots and drove that wire alone: 101.8 ps of slew at their
# registers and 95.6 ps of port register skew.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst swapMaster $gate_master
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
puts "Clock: $moved clock gates moved to their registers as ICGx4"

# Lay the trunk in the corridor and put the top's sinks behind its root
source [file dirname [info script]]/clock_trunk.tcl
clock_trunk_build $::env(TOP_TRUNK_BUFFER) $::env(TOP_TRUNK_SPAN)
