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
