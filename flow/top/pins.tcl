# Pin placement of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

proc unplaced {names} {
    set block [ord::get_db_block]
    set left {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend left $name }
    }
    return $left
}

# Return the band between the reorder store's south and north rows
proc store_band {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set middle [expr {[[$block getDieArea] dy] / 2}]
    set low 0
    set high [[$block getDieArea] dy]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle} { set low [expr {max($low, [$box yMax])}] }
        if {[$box yMin] > $middle} { set high [expr {min($high, [$box yMin])}] }
    }
    return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Port pins on M5 are 0.024 x 0.4 um. The top's M5 supply straps run up to 0.332 um from the die's
# north edge and down to 0.247 um from its south edge, so a port pin on or beside a strap's column
# overlaps its end: such a port moves to the nearest free M5 track that keeps M5's wide-metal spacing
# (0.072 um) from every strap.
set north_pin_width 0.024
set north_pin_length 0.4
set m5 [[ord::get_db_tech] findLayer M5]
set m5_spacing [$m5 getSpacing]
set pin_half [expr {round($north_pin_width / 2.0 * $dbu)}]

# The x ranges, in database units, where a port pin's centre would come too near an M5 strap that
# reaches the band from pin_low to pin_high
# (The flow sources this file inside a procedure, so the procedure takes what it needs as arguments.)
proc strap_keep {pin_low pin_high pin_half pin_length} {
    set block [ord::get_db_block]
    set m5 [[ord::get_db_tech] findLayer M5]
    set m5_spacing [$m5 getSpacing]
    set keep {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M5"} continue
                if {[$sbox yMax] + $m5_spacing <= $pin_low || [$sbox yMin] - $m5_spacing >= $pin_high} continue
                set spacing [$m5 findV55Spacing [expr {[$sbox xMax] - [$sbox xMin]}] $pin_length]
                lappend keep [list [expr {[$sbox xMin] - $spacing - $pin_half}] \
                    [expr {[$sbox xMax] + $spacing + $pin_half}]]
            }
        }
    }
    return $keep
}
set pin_length [expr {round($north_pin_length * $dbu)}]
set strap_keep [strap_keep [expr {[$die yMax] - $pin_length}] [$die yMax] $pin_half $pin_length]
if {![llength $strap_keep]} { error "pins: no M5 supply strap reaches the north edge; the strap check cannot run" }
# On the south edge a strap that ends within 1 um of the die keeps its column too, so that the pin
# is not left under a strap's end with no M5 path out
set south_keep [strap_keep [$die yMin] [expr {[$die yMin] + $dbu}] $pin_half $pin_length]
if {![llength $south_keep]} { error "pins: no M5 supply strap reaches the south edge; the strap check cannot run" }
set m5_tracks [[$block findTrackGrid $m5] getGridX]
if {[llength $m5_tracks] < 2} { error "pins: M5 has no vertical track grid" }
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
proc track_free {x keep} {
    foreach range $keep {
        if {$x > [lindex $range 0] && $x < [lindex $range 1]} { return 0 }
    }
    return 1
}
# The nearest free track to x (in database units), neither on a strap's column nor taken
proc north_track {x tracks keep taken_name} {
    upvar 1 $taken_name taken
    set count [llength $tracks]
    set low 0
    set high [expr {$count - 1}]
    while {$low < $high} {
        set mid [expr {($low + $high) / 2}]
        if {[lindex $tracks $mid] < $x} { set low [expr {$mid + 1}] } else { set high $mid }
    }
    for {set step 0} {$step < $count} {incr step} {
        foreach index [list [expr {$low - $step}] [expr {$low + $step}]] {
            if {$index < 0 || $index >= $count} continue
            set track [lindex $tracks $index]
            if {[info exists taken($track)] || ![track_free $track $keep]} continue
            set taken($track) 1
            return $track
        }
    }
    error "pins: no free M5 track near [expr {$x / 1000.0}]"
}

# Place each read-port and slice scan port above the slice pin that it drives or reads, on the
# nearest free track
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgu_slice"} { lappend slices $inst }
}
set placed 0
set moved 0
array set taken {}
foreach slice $slices {
    set top_edge [[$slice getBBox] yMax]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMax] != $top_edge} continue
        foreach bterm [$net getBTerms] {
            set want [expr {([$box xMin] + [$box xMax]) / 2}]
            set track [north_track $want $m5_tracks $strap_keep taken]
            if {abs($track - $want) > $m5_pitch / 2} { incr moved }
            set x [expr {$track / double($dbu)}]
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_height] \
                -pin_size [list $north_pin_width $north_pin_length] -force_to_die_boundary
            incr placed
        }
    }
}
puts "Placed $placed north-edge ports above their slice pins, $moved of them moved off the M5 straps' columns"

# Keep any port of a slice that is not yet wired to it above that slice
set index 0
foreach slice [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] {
    set names [ports_matching "rd${index}_*"]
    for {set bit [expr {5 + 4 * $index}]} {$bit < 9 + 4 * $index} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set x0 [expr {[[$slice getBBox] xMin] / double($dbu)}]
    set x1 [expr {[[$slice getBBox] xMax] / double($dbu)}]
    set names [unplaced $names]
    if {[llength $names]} { set_io_pin_constraint -region top:$x0-$x1 -pin_names $names }
    incr index
}

# Place clk at the south-east corner, near the gap between the last two M5 straps that reach the south edge
set edges {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M5" && [$sbox yMin] < $dbu} {
                lappend edges [$sbox xMin] [$sbox xMax]
            }
        }
    }
}
set edges [lsort -integer $edges]
# The last two straps are a VSS and VDD pair 0.072 um apart, too close for a pin between them, so
# clk takes the nearest M5 track that keeps the wide-metal spacing from both
array set south_taken {}
set clock_track [north_track [expr {([lindex $edges end-2] + [lindex $edges end-1]) / 2}] $m5_tracks $south_keep south_taken]
set clock_x [expr {$clock_track / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
puts "Placed clk at x = [format %.3f $clock_x] um on the south edge, clear of the M5 straps"

# Put the system ports on the west edge: mret_* between the store's rows, where its write data
# crosses to the channels, the descriptor and request ports north of it, and APB, resets and the
# top's scan chains south of it
lassign [store_band] store_low store_high
set_io_pin_constraint -region left:[format %.3f $store_low]-[format %.3f $store_high] \
    -pin_names [ports_matching mret_*]
set_io_pin_constraint -region left:[format %.3f $store_high]-[format %.3f $die_height] \
    -pin_names [ports_matching desc_* mreq_*]
set south [ports_matching apb_* pclk presetn rst_n scan_en]
for {set bit 0} {$bit < 5} {incr bit} { lappend south "scan_in\[$bit\]" "scan_out\[$bit\]" }
set_io_pin_constraint -region left:0-[format %.3f $store_low] -pin_names $south
