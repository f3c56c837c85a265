# Macro placement of the top

source [file dirname [info script]]/slice_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place the slices in a row on the corridor, slice 0 next to the top region
lassign [size_of sgu_slice] slice_width slice_height
set slices [instances_of sgu_slice]
if {[llength $slices] != 4} { error "expected four sgu_slice instances, found [llength $slices]" }
set top_width [[odb::dbDoubleProperty_find $block sgu_top_region_width] getValue]
set corridor [expr {$::env(TOP_CORRIDOR_ROWS) * $row_height}]
foreach slice $slices x [slice_columns $top_width $slice_width] {
    place_macro -macro_name $slice -location [list $x [slice_base $corridor]] -orientation R0 -exact
}

# Reorder store and index buffer
# The register files have every pin on one long side (M4, west in R0). They stand in back-to-back
# pairs, R0 then MY, so that each pin side faces a channel of rows that holds that macro's write-data
# and read-data registers. Two pairs stand along the south edge and two along the north edge, with
# channels west of, between and east of the pairs, and the logic between the two rows, where the
# return data from the west ports and the read data towards slice 0 cross the region. The channel
# west of the first pair and east of the second take one pin side each, the one between two.
lassign [size_of fakeregfile_64x64] store_width store_height
lassign [size_of fakeregfile_128x64] index_width index_height
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set store [instances_of fakeregfile_64x64]
if {[llength $store] != 8} { error "expected eight fakeregfile_64x64, found [llength $store]" }
set index [instances_of fakeregfile_128x64]
if {[llength $index] != 1} { error "expected one fakeregfile_128x64, found [llength $index]" }

# Check each channel against the width that the pins need
# A pin side's signal pins leave through the channel's vertical tracks on M3 and M5, of which the
# specification gives them a share; the rest serve the channel's own registers.
set tech [[ord::get_db] getTech]
set vertical_tracks 0.0
foreach layer_name {M3 M5} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set vertical_tracks [expr {$vertical_tracks + $dbu / double([lindex [$grid getGridPatternX 0] 2])}]
}
set pins 0
foreach mterm [[[ord::get_db] findMaster fakeregfile_64x64] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
}
set needed [expr {$pins / ($::env(TOP_STORE_TRACK_SHARE) * $vertical_tracks)}]
set channel $::env(TOP_STORE_CHANNEL_WIDTH)
puts [format "Store channels: %d pins a side, %.1f vertical tracks per um, %.2f um needed, %.2f um given" \
    $pins $vertical_tracks $needed $channel]
if {$channel < $needed} { error "a store channel of $channel um is narrower than its pins need ($needed um)" }

# Share the region's spare width between the channels by their pin sides: one, two and one
set pair_width [expr {2 * $store_width}]
set spare [expr {$top_width - 2 * $pair_width - 4 * $channel}]
if {$spare < 0} { error "the store rows need [expr {2 * $pair_width + 4 * $channel}] um, the top region is $top_width um" }
set channel [expr {$channel + $spare / 4.0}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set pair_x [list [expr {round($channel / $site_width) * $site_width}] \
                 [expr {round((3 * $channel + $pair_width) / $site_width) * $site_width}]]

# Stand the rows flush with the core's south and north edges
set core [$block getCoreArea]
set south_y [expr {[$core yMin] / double($dbu)}]
# place_macro moves an origin up onto the 0.048 um pin grid, so the north row is rounded down to it
set north_y [expr {floor(([$core yMax] / double($dbu) - $store_height) / 0.048) * 0.048}]
set k 0
foreach y [list $south_y $north_y] {
    foreach x $pair_x {
        place_macro -macro_name [lindex $store $k] -location [list $x $y] -orientation R0
        place_macro -macro_name [lindex $store [expr {$k + 1}]] -location [list [expr {$x + $store_width}] $y] -orientation MY
        incr k 2
    }
}

# Stand the index buffer under the first north pair, its pins facing east into the logic
set index_y [expr {$north_y - 2 * $halo_y - $index_height}]
place_macro -macro_name [lindex $index 0] -location [list [lindex $pair_x 0] $index_y] -orientation MY
puts [format "Store pairs at x %.3f and %.3f um, rows at y %.3f and %.3f um, channels %.3f um a side; index buffer at y %.3f um" \
    {*}$pair_x $south_y $north_y $channel $index_y]

# Keep cells out of the two rows beside each register file's long edges
# A register file's M5 straps end at its halo and the top's begin a row further out, so the rail
# between them has no via over the macro. On top run 12 the clock buffers placed on such a rail above
# the store dropped 62 mV. The rows are cut rather than blocked, since tap cells still go into blocked rows.
proc cut_rows_beside {x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {max(0, ($x_low - $row_x) / $step)}]
        set east_x [expr {$row_x + (($x_high - $row_x + $step - 1) / $step) * $step}]
        set east_sites [expr {max(0, ([$box xMax] - $east_x) / $step)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step }
        if {$east_sites > 0} { odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step }
    }
}
set band [expr {$halo_y + 2 * $row_height}]
foreach name [concat $store $index] {
    set box [[$block findInst $name] getBBox]
    set x_low [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x_high [expr {[$box xMax] + round($halo_x * $dbu)}]
    cut_rows_beside $x_low $x_high [$box yMax] [expr {[$box yMax] + round($band * $dbu)}]
    cut_rows_beside $x_low $x_high [expr {[$box yMin] - round($band * $dbu)}] [$box yMin]
}

# Report the channels as placed
set previous [expr {$top_width}]
foreach slice $slices {
    set box [[$block findInst $slice] getBBox]
    set gap [expr {[$box xMin] / double($dbu) - $previous}]
    puts [format "%s at (%.3f %.3f), channel to its west %.3f um" $slice \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $gap]
    if {$gap > $::env(TOP_CHANNEL_WIDTH) + 1e-6} { error "the channel west of $slice is wider than $::env(TOP_CHANNEL_WIDTH) um" }
    set previous [expr {[$box xMax] / double($dbu)}]
}
