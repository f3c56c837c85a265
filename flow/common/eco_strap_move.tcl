# Supply drop: centre the named cells on the nearest strap of one supply
#
# Sourced by eco_hold.tcl where ECO_STRAP_CELLS (glob patterns of instance names) is set, before any
# other cell changes. Slice run 18's static drop on VSS was 0.407% against 0.4%, at the root buffer
# of a station tile's tree, clkbuf_0_clknet_tile_u_station_gated_clk_west0, a BUFx16f from x 7.938
# to 9.126 um: midway between the M5 VSS straps at x 5.916 and 11.316, with a leaf buffer of the same
# tree abutting it. Every tile's root buffer drives the tile's first level on every clock edge, so
# each is moved here to stand centred on the nearest vertical ECO_STRAP_LAYER strap of ECO_STRAP_NET
# in its own row, as the tree stage does for the banks' clock buffers. It is fixed while the cells
# within ECO_STRAP_WINDOW um of its new place are legalized round it; eco_hold.tcl leaves those cells
# free (::eco_free_instances) and routes the nets of every cell that moved again.

set ::eco_free_instances [dict create]

proc eco_strap_move {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $::env(ECO_STRAP_NET)]
  if {$net eq "NULL"} { error "ECO strap: no net $::env(ECO_STRAP_NET)" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(ECO_STRAP_LAYER)} continue
      if {[$box getDX] >= [$box getDY]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} { error "ECO strap: no vertical $::env(ECO_STRAP_LAYER) strap on $::env(ECO_STRAP_NET)" }
  set window [expr {round($::env(ECO_STRAP_WINDOW) * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $::env(ECO_STRAP_CELLS) {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best ""
    foreach strap $straps {
      lassign $strap x y0 y1
      if {$y0 > [$box yMin] || $y1 < [$box yMax]} continue
      if {$best eq "" || abs($x - $centre) < abs($best - $centre)} { set best $x }
    }
    if {$best eq ""} {
      puts "ECO strap: no strap spans $name's row; left"
      continue
    }
    # Snap to the row's sites
    set row ""
    foreach candidate [$block getRows] {
      set rbox [$candidate getBBox]
      if {[$rbox yMin] == [$box yMin]} { set row $candidate; break }
    }
    if {$row eq ""} { error "ECO strap: no row at $name's y" }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + round(($best - $width / 2.0 - $origin) / double($site)) * $site}]
    set y [$box yMin]
    # Keep off the fixed cells (taps): shift by whole sites, up to ECO_STRAP_WINDOW
    set fixed_boxes {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ni {FIXED FIRM COVER}} continue
      set obox [$other getBBox]
      if {[$obox yMax] > $y && [$obox yMin] < $y + [$box getDY]} {
        lappend fixed_boxes [list [$obox xMin] [$obox xMax]]
      }
    }
    set placed ""
    for {set step 0} {$step * $site <= $window} {incr step} {
      foreach candidate [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
        set clear 1
        foreach fixed $fixed_boxes {
          lassign $fixed fx0 fx1
          if {$fx1 > $candidate && $fx0 < $candidate + $width} { set clear 0; break }
        }
        if {$clear} { set placed $candidate; break }
      }
      if {$placed ne ""} break
    }
    if {$placed eq ""} {
      puts "ECO strap: fixed cells cover the strap's place for $name; left"
      continue
    }
    set x $placed
    if {$x == [$box xMin]} {
      puts "ECO strap: $name already centred on the strap at [expr {$best / double($dbu)}] um"
      continue
    }
    puts "ECO strap: $name ([[$inst getMaster] getName]) from x [expr {[$box xMin] / double($dbu)}] to\
      [expr {$x / double($dbu)}] um, on the $::env(ECO_STRAP_NET) strap at [expr {$best / double($dbu)}] um"
    $inst setLocation $x $y
    lappend moved $inst
    # Free the cells round the new place, so that legalization can move them aside
    set x0 [expr {$x - $window}]
    set x1 [expr {$x + $width + $window}]
    set y0 [expr {$y - $window}]
    set y1 [expr {$y + [$box getDY] + $window}]
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] isBlock]} continue
      set obox [$other getBBox]
      if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
        dict set ::eco_free_instances [$other getName] 1
      }
    }
  }
  puts "ECO strap: [llength $moved] cells moved, [dict size $::eco_free_instances] cells round them left free"
  return $moved
}

set ::eco_strap_moved [eco_strap_move]
