# Slice clock tree, before the tree is built

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, at 19
set_wire_rc -clock -layer M5

source [file dirname [info script]]/clock_trunk.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set row [$trunk_buffer getHeight]
set areas [clock_free_areas]

# Take the banks' clock pins off the clock net
# The tree builder would put them on a macro tree of their own, balanced apart from the registers.
set clk [$block findNet clk]
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq $clk} {
    $iterm disconnect
    lappend bank_pins $iterm
  }
}

# Drive the slice from one buffer at the clock pin
set pin_box [[$block findBTerm clk] getBBox]
set entry [clock_insert $clk [lmap iterm [$clk getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] \
  entry $trunk_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + $row}]]
set entry_net [[$entry findITerm Y] getNet]

# Tiles for the tree builder, and the two halves of the trunk
# Each tile's registers get a tree of their own, which stays inside its tile. Built over a whole
# gated net, the tree's root and branch points fell inside the bank row and were pushed out to the
# channels, up to 70 um from their leaves.
set tiles [clock_tiles $areas [expr {36 * $micron}]]
set west_half [list west [$core xMin] [$core yMin] $::clock_row_west [$core yMax]]
set east_half [list east $::clock_row_west [$core yMin] [$core xMax] [$core yMax]]

# Gather the clock gates where the west column meets the strip under the banks, next to the pin,
# and give each a larger size to drive its two branches
set hub_x [expr {$::clock_row_west - 5 * $micron}]
set hub_y [expr {4 * $row}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set ::clock_taps {}
set index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  $inst setLocation [expr {$hub_x + ($index % 2) * 3 * $micron}] [expr {$hub_y + ($index / 2) * $row}]
  incr index
  set gated [[$inst findITerm GCLK] getNet]
  set name [string map {/ _} [$gated getName]]
  lappend ::clock_taps {*}[clock_split $gated $tiles $trunk_buffer tile_$name]
  clock_halves $gated $name $west_half $east_half $trunk_buffer
}

# The centre line of the VDD strap on M5 nearest to x whose whole span over a row at y lies on that
# row, so that a cell there sits on the strap's vias down to the rails. A strap in a bank's halo
# crosses no row and has no such vias.
proc clock_strap_x {x y width} {
  set block [ord::get_db_block]
  set row_box ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    lappend row_box [list [$box xMin] [$box xMax]]
  }
  set best ""
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {$y < [$box yMin] || $y > [$box yMax]} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set on_row 0
      foreach span $row_box {
        lassign $span x0 x1
        if {$centre - $width / 2 >= $x0 && $centre + $width / 2 <= $x1} { set on_row 1 }
      }
      if {!$on_row} continue
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
  }
  if {$best eq ""} { error "Clock trunk: no M5 VDD strap crosses a row at y [expr {$y / 1000.0}] um" }
  return $best
}

# Ungated registers and the banks on the entry buffer
# Each bank gets a BUFx4 of its own in the channel that its clock pin faces, outside the tree
# builder's nets, on the channel's nearest M5 strap column. The pins stand near the top of the banks,
# 84 um above the strip, where the rows of the channel between banks 2 and 3 reach one strap pair
# only. On slice run 15 a BUFx16f a row below bank 3's pin, 4.3 um from that pair along the rails,
# read a static drop of 0.71%, the slice's worst, against 0.4%.
set bank_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ungated_taps [clock_split $entry_net $tiles $trunk_buffer tile_ungated]
foreach iterm $bank_pins {
  set bank [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set name [string map {/ _ . _ [ _ ] _ \\ {}} [$bank getName]]
  set buffer_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $row}]
  set buffer_x [clock_strap_x $pin_x $buffer_y [$bank_master getWidth]]
  set bank_buffer [clock_insert $entry_net {} bank_$name $bank_master $buffer_x $buffer_y]
  puts [format "Clock trunk: bank buffer %s at (%.3f, %.3f), pin at x %.3f" [$bank_buffer getName] \
    [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}] [expr {$pin_x / 1000.0}]]
  $iterm connect [[$bank_buffer findITerm Y] getNet]
  lappend ::clock_taps $bank_buffer
}
clock_halves $entry_net ungated $west_half $east_half $trunk_buffer
lappend ::clock_taps {*}$ungated_taps

# Build trees only under the tiles' buffers; the trunk above them is placed here
set tile_nets {}
foreach tap $::clock_taps {
  if {[string match clkbuf_tile_* [$tap getName]]} { lappend tile_nets [[[$tap findITerm Y] getNet] getName] }
}
puts "Clock trunk: [llength $::clock_taps] taps, trees under [llength $tile_nets] tiles"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tile_nets}"
