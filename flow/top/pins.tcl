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

# Place each read-port and slice scan port straight above the slice pin that it drives or reads
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgu_slice"} { lappend slices $inst }
}
set placed 0
foreach slice $slices {
    set top_edge [[$slice getBBox] yMax]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMax] != $top_edge} continue
        foreach bterm [$net getBTerms] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
            incr placed
        }
    }
}
puts "Placed $placed north-edge ports above their slice pins"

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

# Place clk at the south-east corner, midway between the last two M5 straps that reach the south edge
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
set clock_x [expr {([lindex $edges end-2] + [lindex $edges end-1]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary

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
