# Slice outline

# Measure the scan-inserted netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the height from the limit, in pairs of rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set height_limit 104.0
set height [expr {floor(($height_limit - $row_height) / (2 * $row_height)) * 2 * $row_height}]
set rows [expr {round($height / $row_height)}]

# Size the width for the utilization, well taps included
# Taps are counted as two end caps a row and one tap every 25 um, which a little overstates them.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set utilization 0.52
set grid [expr {8 * $site_width}]
set width 130.0
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * (2 + ceil($width / 25.0))}]
  set standard_area [expr {$cell_area + $taps * $tap_area}]
  set width [expr {ceil(($standard_area / $utilization + $macro_area) / $height / $grid) * $grid}]
}
puts [format "Outline: %d macros of %.1f um2, cells %.1f um2 with scan flops, %d taps %.1f um2" \
  $macro_count $macro_area $cell_area [expr {int($taps)}] [expr {$taps * $tap_area}]]
puts [format "Outline: %.1f um2 of cells at %.0f%% needs %.1f um2 beside the macros" \
  $standard_area [expr {100 * $utilization}] [expr {$standard_area / $utilization}]]
puts [format "Outline: core %.3f x %.3f um (%d rows), %.1f um left under %.0f um of macro height" \
  $width $height $rows [expr {$height - $macro_height}] $macro_height]

# Keep the outer rails inside the die
# A rail on the die edge loses its vias, so the core starts one row up and a few sites in.
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set die_width [expr {$width + 2 * $margin_x}]
puts [format "Outline: die %.3f x %.3f um" $die_width $height_limit]

# Replace the first outline of the floorplan step
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $height_limit] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(MAKE_TRACKS)
