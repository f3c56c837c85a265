# Die and core of the top

source [file dirname [info script]]/slice_row.tcl

# Read the slice outline and the site from the libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster sgu_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Stack the corridor, the slices and the rows for the read-port buffers. The core
# stops a row short of the south and north edges, so the outer rails keep their vias.
set corridor [expr {$::env(TOP_CORRIDOR_ROWS) * $row_height}]
set north [expr {$::env(TOP_NORTH_ROWS) * $row_height}]
set die_height [expr {[slice_base $corridor] + $slice_height + $north}]

# Sum the top's own cells, scan flops included, and register-file macros
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Count each flop at the size of its scan twin, which replaces it after the floorplan
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getName] ne "sgu_slice"} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {max($macro_width, [$master getWidth] / double($dbu))}]
    }
}

# Size the top region for its utilization, and at least for a row of two store pairs and their
# four channel widths (the one between the pairs is twice as wide)
set utilization [expr {$::env(TOP_REGION_UTILIZATION) / 100.0}]
set needed [expr {($cell_area / $utilization + $macro_area * 1.3) / $die_height}]
set block_width [expr {4 * $macro_width + 4 * $::env(TOP_STORE_CHANNEL_WIDTH)}]
set top_width [expr {max($needed, $block_width)}]
set top_width [expr {ceil($top_width / $site_width) * $site_width}]

# Add four slices, each behind a channel, and end the die one site past slice 3
set columns [slice_columns $top_width $slice_width]
set die_width [expr {(ceil(([lindex $columns end] + $slice_width) / $site_width) + 1) * $site_width}]

# Keep the top region's width in the database for the macro placement
odb::dbDoubleProperty_create $block sgu_top_region_width $top_width

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $die_width [expr {$die_height - $row_height}]]
puts [format "Outline: standard cells %.0f um2, macros %.0f um2, top region %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $top_width $die_width $die_height]
