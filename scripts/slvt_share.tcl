# SLVT share of the standard cells

set limit $::env(FLAT_SLVT_LIMIT)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

proc say {text} {
    puts "slvt-share: $text"
    flush stdout
}

if {[catch {

# Count cells and area by Vt, leaving out taps, fill and decap
# Returns {cells slvt_cells area slvt_area slice_instances}
proc count_level {path level} {
    if {![file readable $path]} {
        error "$path is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        error "$path holds [$block getName], not $level"
    }
    set micron [$block getDbUnitsPerMicron]
    set cells 0
    set slvt_cells 0
    set area 0.0
    set slvt_area 0.0
    set slices 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "BLOCK"} {
            if {[$master getName] eq "sgu_slice"} {
                incr slices
            }
            continue
        }
        if {$type in {CORE_WELLTAP CORE_SPACER}} continue
        if {![string match CORE* $type]} {
            error "[$inst getName] is a $type cell ([$master getName])"
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            error "[$inst getName] has no Vt in its name ([$master getName])"
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {$flavour eq "SL"} {
            incr slvt_cells
            set slvt_area [expr {$slvt_area + $cell_area}]
        }
    }
    if {$cells == 0} {
        error "$path holds no standard cell"
    }
    say [format "%s: %d cells, %d SLVT, from %s" $level $cells $slvt_cells $path]
    return [list $cells $slvt_cells $area $slvt_area $slices]
}

set slice [count_level $::env(FLAT_SLICE_ODB) sgu_slice]
set top [count_level $::env(FLAT_TOP_ODB) sgu_top]

# The whole chip holds the top and one slice for each instance
set instances [lindex $top 4]
if {$instances == 0} {
    error "the top holds no sgu_slice instance"
}
set chip {}
foreach i {0 1 2 3} {
    lappend chip [expr {[lindex $top $i] + $instances * [lindex $slice $i]}]
}

# Judge the count at each level and over the chip
set failures 0
set stream [open $out w]
puts $stream "level\tcells\tslvt_cells\tslvt_count_pct\tarea_um2\tslvt_area_um2\tslvt_area_pct"
say [format "%-22s %8s %8s %8s %10s" level cells SLVT "count %" "area %"]
foreach {name figures} [list sgu_slice $slice sgu_top $top "chip (top + $instances slices)" $chip] {
    lassign $figures cells slvt_cells area slvt_area
    set count_share [expr {100.0 * $slvt_cells / $cells}]
    set area_share [expr {100.0 * $slvt_area / $area}]
    puts $stream [format "%s\t%d\t%d\t%.2f\t%.3f\t%.3f\t%.2f" $name $cells $slvt_cells $count_share $area $slvt_area $area_share]
    set verdict pass
    if {$count_share > $limit} {
        set verdict FAIL
        incr failures
    }
    say [format "%-22s %8d %8d %8.2f %10.2f  %s" $name $cells $slvt_cells $count_share $area_share $verdict]
}
close $stream

if {$failures > 0} {
    say "FAIL, the SLVT share of cells exceeds $limit% at $failures of 3 counts"
    exit 1
}
say "PASS, the SLVT share of cells is at most $limit% at each level and over the chip"

} message]} {
    say "FAIL, $message"
    exit 1
}
