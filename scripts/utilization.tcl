# Utilization of each level

set limit $::env(FLAT_UTILIZATION_LIMIT)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

proc say {text} {
    puts "utilization: $text"
    flush stdout
}

if {[catch {

# Measure a database: standard cells with taps and without fill or decap, over the core less the macros
# Returns {core_um2 macro_um2 cell_um2 plan_pct signoff_pct}
proc measure {path level} {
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
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        if {$type eq "BLOCK"} {
            # Count only the part of a macro inside the core
            set box [$inst getBBox]
            set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
            set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
            if {$width > 0 && $height > 0} {
                set macro_area [expr {$macro_area + double($width) * $height / $micron / $micron}]
            }
            continue
        }
        if {![string match CORE* $type]} {
            error "[$inst getName] is a $type cell ([$master getName])"
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    if {$cell_area == 0} {
        error "$path holds no standard cell"
    }
    set plan [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set signoff [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return [list $core_area $macro_area $cell_area $plan $signoff]
}

# Every database named, floorplan and final
set stream [open $out w]
puts $stream "level\tstage\tdatabase\tcore_um2\tmacro_um2\tcell_um2\tutilization_pct\tmacros_counted_pct"
set results {}
foreach {level stage variable} {
    sgu_slice floorplan FLAT_SLICE_FLOORPLAN_ODB
    sgu_slice final FLAT_SLICE_ODB
    sgu_top floorplan FLAT_TOP_FLOORPLAN_ODB
    sgu_top final FLAT_TOP_ODB
} {
    set path $::env($variable)
    lassign [measure $path $level] core macro cell plan signoff
    dict set results $level $stage $plan
    puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.2f\t%.2f" $level $stage $path $core $macro $cell $plan $signoff]
    say [format "%-9s %-9s core %9.1f um2, macros %9.1f um2, cells %9.1f um2: %5.2f%% (macros counted %5.2f%%), %s" \
        $level $stage $core $macro $cell $plan $signoff $path]
}
close $stream

# The slice outline is set for the limit on the floorplan's scan-inserted netlist
set slice_floorplan [dict get $results sgu_slice floorplan]
if {$slice_floorplan > $limit} {
    say [format "FAIL, the slice at the floorplan is %.2f%%, over %s%%" $slice_floorplan $limit]
    exit 1
}
say [format "PASS, the slice at the floorplan is %.2f%% (at most %s%%); the other figures are reported" $slice_floorplan $limit]

} message]} {
    say "FAIL, $message"
    exit 1
}
