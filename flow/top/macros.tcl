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

# Place the index buffer at the north edge, pins facing west
lassign [size_of fakeregfile_64x64] store_width store_height
lassign [size_of fakeregfile_128x64] index_width index_height
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set column_pitch [expr {$store_width + 2 * $halo_x}]
set row_pitch [expr {$store_height + 2 * $halo_y}]
set block_width [expr {3 * $column_pitch + $store_width}]
set block_x [expr {($top_width - $block_width) / 2.0}]
set index [instances_of fakeregfile_128x64]
if {[llength $index] != 1} { error "expected one fakeregfile_128x64, found [llength $index]" }
set index_y [expr {$die_height - 4 * $row_height - $index_height}]
place_macro -macro_name [lindex $index 0] -location [list $block_x $index_y] -orientation R0

# Place the reorder store south of it, two rows of four, pins facing west
set store [instances_of fakeregfile_64x64]
if {[llength $store] != 8} { error "expected eight fakeregfile_64x64, found [llength $store]" }
set block_y [expr {$index_y - 16 * $row_height - $store_height - $row_pitch}]
if {$block_y < $corridor} { error "the reorder store does not fit under the index buffer" }
set k 0
foreach macro $store {
    set x [expr {$block_x + ($k % 4) * $column_pitch}]
    set y [expr {$block_y + ($k / 4) * $row_pitch}]
    place_macro -macro_name $macro -location [list $x $y] -orientation R0
    incr k
}

# Keep cells out of the two rows above the reorder store
# The store's M5 straps end at its halo and the top's begin a row higher, so the VDD rail between
# them has no via over the whole block. On top run 12 the clock buffers placed on it dropped 62 mV.
# The rows are cut over the block rather than blocked, since the tap cells still go into blocked rows.
set store_top [expr {$block_y + $row_pitch + $store_height}]
set free_low [expr {round($store_top * $dbu)}]
set free_high [expr {round(($store_top + $halo_y + 2 * $row_height) * $dbu)}]
set cut_west [expr {round(($block_x - $halo_x) * $dbu)}]
set cut_east [expr {round(($block_x + $block_width + $halo_x) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $free_low || [$box yMin] >= $free_high} continue
    if {[$box xMax] <= $cut_west || [$box xMin] >= $cut_east} continue
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($cut_west - $row_x) / $step)}]
    set east_x [expr {$row_x + (($cut_east - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} { odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step }
    if {$east_sites > 0} { odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step }
}
puts [format "Rows above the reorder store cut from %.3f to %.3f um" [expr {$free_low / double($dbu)}] [expr {$free_high / double($dbu)}]]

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
