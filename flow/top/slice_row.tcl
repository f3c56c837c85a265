# Slice row geometry

# Return the x of each slice for a top region of the given width. The slices stand on
# a grid of 0.432 um, whole sites of 0.054 um and whole M5 tracks of 0.048 um, so that
# their pins meet the top's tracks, and each channel is the widest that the grid allows
# up to TOP_CHANNEL_WIDTH.
proc slice_columns {top_width slice_width} {
    set grid 0.432
    set limit $::env(TOP_CHANNEL_WIDTH)
    set pitch [expr {floor(($slice_width + $limit) / $grid) * $grid}]
    set first [expr {floor(($top_width + $limit) / $grid) * $grid}]
    set columns {}
    for {set s 0} {$s < 4} {incr s} {
        lappend columns [expr {$first + $s * $pitch}]
    }
    return $columns
}

# Return the height of the slices' bottom edge: the top of the corridor, raised to
# whole M6 tracks of 0.064 um so that the bus pins meet the top's tracks
proc slice_base {corridor} {
    return [expr {ceil($corridor / 0.064 - 1e-9) * 0.064}]
}
