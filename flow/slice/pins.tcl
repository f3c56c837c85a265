# Slice pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Return how far a pin's centre must stay from a strap of the given width: the spacing that the
# layer asks of a wire beside metal that wide, plus half the pin, and at least a pitch
# On M6 a strap of 0.288 um needs 0.072 um, against 0.032 um for a thin wire. At a pitch from the
# strap, bus pins stood 49 to 71 nm from it, and the top's router could not clear the 100 wires
# that it ran along them (top run 18).
proc strap_reach {layer width pitch} {
  return [expr {max($pitch, [$layer getSpacing $width 0] + [$layer getWidth] / 2)}]
}

# List the tracks of a layer along one edge that clear the supply straps
proc edge_tracks {layer_name side from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$side in {west east}} {
    set coordinates [$grid getGridY]
    set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  } else {
    set coordinates [$grid getGridX]
    set edge [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
  }
  set clearance [$layer getPitch]
  # A strap blocks the tracks over it where it comes within a pin's depth (0.24 um) and a pitch of
  # the edge, not only where it reaches the edge: straps end short of the edge, and their ends and
  # vias still meet a pin there
  set depth [expr {round(0.24 * $dbu) + $clearance}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$side in {west east}} {
          if {[$box xMin] > $edge + $depth || [$box xMax] < $edge - $depth} continue
          set reach [strap_reach $layer [$box getDY] $clearance]
          lappend blocked [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        } else {
          if {[$box yMin] > $edge + $depth || [$box yMax] < $edge - $depth} continue
          set reach [strap_reach $layer [$box getDX] $clearance]
          lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
      }
    }
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {$coordinate / double($dbu)}]
    if {$position < $from || $position > $to} continue
    set free 1
    foreach span $blocked {
      if {$coordinate >= [lindex $span 0] && $coordinate <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Spread a count of pins evenly over a list of tracks
proc spread {tracks count} {
  set available [llength $tracks]
  if {$available < 2 * $count} {
    error "Pins: $count pins need [expr {2 * $count}] tracks, only $available are free"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $tracks [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $chosen
}

# Place one pin on an edge
proc edge_pin {name layer side position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pin_width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  set pin_length 0.24
  set inset [expr {$pin_length / 2}]
  switch $side {
    west  { set location [list $inset $position]; set size [list $pin_length $pin_width] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $position]; set size [list $pin_length $pin_width] }
    south { set location [list $position $inset]; set size [list $pin_width $pin_length] }
    north { set location [list $position [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $pin_width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Find the scratchpad banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank [$inst getBBox]
  }
}
set macro_row_west [expr {[[dict get $banks 4] xMin] / double($dbu)}]

# Pair every bus bit with its twin, sideband first and data in bit order
set sideband {}
set data {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match bin_* $name]} continue
  if {[regexp {^bin_data\[(\d+)\]$} $name -> bit]} {
    lappend data [list $bit $name]
  } else {
    lappend sideband $name
  }
}
set bus [lsort $sideband]
foreach entry [lsort -integer -index 0 $data] {
  lappend bus [lindex $entry 1]
}

# Put each bin_* pin on the west edge and its bout_* twin at the same height on the east edge
set edge_margin 1.0
set bus_tracks [spread [edge_tracks M6 west $edge_margin [expr {$height - $edge_margin}]] [expr {[llength $bus] + 1}]]
foreach name $bus position [lrange $bus_tracks 0 end-1] {
  edge_pin $name M6 west $position
  edge_pin [regsub {^bin_} $name bout_] M6 east $position
}
puts "Pins: [llength $bus] bus bits on M6 from [lindex $bus_tracks 0] to [lindex $bus_tracks end-1] um"

# Put the gap request at the top of the bus, west out and east in
edge_pin gap_out M6 west [lindex $bus_tracks end]
edge_pin gap_in M6 east [lindex $bus_tracks end]

# Put each quarter of rd_rdata above its value bank
for {set bank 0} {$bank < 4} {incr bank} {
  set box [dict get $banks $bank]
  set from [expr {[$box xMin] / double($dbu) + 0.5}]
  set to [expr {[$box xMax] / double($dbu) - 0.5}]
  set names {}
  for {set bit [expr {128 * $bank}]} {$bit < 128 * ($bank + 1)} {incr bit} {
    lappend names "rd_rdata\[$bit\]"
  }
  foreach name $names position [spread [edge_tracks M5 north $from $to] 128] {
    edge_pin $name M5 north $position
  }
}

# Put the read request and response controls west of the banks
set controls {rd_valid rd_ready rd_rvalid}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend controls "rd_addr\[$bit\]"
}
set tracks [edge_tracks M5 north [expr {$macro_row_west - 10.0}] [expr {$macro_row_west - 1.0}]]
foreach name $controls position [spread $tracks [llength $controls]] {
  edge_pin $name M5 north $position
}

# Put the four chains' ports on the north edge above the pipeline column
set names {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set tracks [edge_tracks M5 north 5.0 [expr {$macro_row_west - 15.0}]]
foreach name $names position [spread $tracks [llength $names]] {
  edge_pin $name M5 north $position
}

# Put the clock, reset and scan enable on the south edge under the pipeline column
set tracks [edge_tracks M5 south [expr {0.4 * $macro_row_west}] [expr {0.4 * $macro_row_west + 6.0}]]
foreach name {rst_n clk scan_en} position [spread $tracks 3] {
  edge_pin $name M5 south $position
}

# Check that every signal pin is placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "Pins: [$bterm getName] is not placed"
  }
}
